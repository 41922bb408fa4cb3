# NETLIST SIMULATIONS
# Icarus runs the final netlist without delays. scan-sim shifts through every chain, and gates-sim runs BIST with a
# stuck bit in each macro and measures grant to dsp_valid. The self-tests break their inputs and expect failure.
NETLIST ?= $(FLOW_RESULTS)/6_final.v
CHAINS  ?= $(FLOW_RESULTS)/hqs_scan_chains.csv
NETSIM  := build/netsim

.PHONY: scan-sim scan-selftest gates-sim gates-selftest

scan-sim:
	tests/scan/run.sh $(NETLIST) $(CHAINS) $(NETSIM)/scan

scan-selftest:
	tests/scan/selftest.sh $(NETLIST) $(CHAINS) $(NETSIM)/scan-selftest

gates-sim:
	tests/gates/run.sh $(NETLIST) $(NETSIM)/gates

gates-selftest:
	tests/gates/selftest.sh $(NETLIST) $(NETSIM)/gates-selftest
