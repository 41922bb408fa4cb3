include = ["signoff/hqs.limits.toml", "signoff/hqs.power.toml"]
design = "design.json"

[files]
synth = "build/flow/results/asap7/hqs/base/1_2_yosys.v"
odb = "build/flow/results/asap7/hqs/base/6_final.odb"
gds = "build/flow/results/asap7/hqs/base/6_final.gds"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/hqs_func.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/hqs_bist.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hqs_shift.sdc"]

# MACROS
[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["models/fakeram7_256x34.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]

# PORT DRIVERS AND LOADS
[[timing.port]]
name = ["axi_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["dsp_*", "cpl_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[timing.port]]
name = ["apb_*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[timing.port]]
name = ["clk", "pclk", "rst_n", "presetn"]
driver = "BUFx4_ASAP7_75t_R"

# The functional budgets hold in shift mode too.
[[timing.port]]
name = ["axi_*"]
modes = ["shift"]
input_ns = [0.0, 0.64]
output_ns = [0.0, 0.64]

[[timing.port]]
name = ["dsp_*", "cpl_*"]
modes = ["shift"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

[[timing.port]]
name = ["apb_*"]
modes = ["shift"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

# TEST PORTS
# The tester's budget is half the period of the chain's clock.
[[timing.port]]
name = ["scan_in*", "scan_out*", "scan_en", "test_mode"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis"

# CLOCK-DOMAIN CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
to = ["u_core_reset.release_n", "u_apb_reset.release_n"]
modes = ["func", "bist"]
reason = "each reset pin clears only the two asynchronous stages of its own reset synchronizer, which two plain flops on that domain's clock follow"

[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift"]
reason = "test_mode bypasses both reset synchronizers so that the tester drives every synchronous reset and clock-gate enable in capture. In shift scan_en selects the scan input of every flop and opens every clock gate, so the reset pins change no state"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.waiting"]
reason = "the APB request of the four-phase handshake enters the core through a two-flop synchronizer. Synthesis merges the request flop req_q into the waiting flag, which loads the same values"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.ack_q", "u_apb_regs.core_up_q", "u_mbist.bist_active", "u_mbist.done"]
reason = "the acknowledge, the core's out-of-reset flag, the BIST busy flag (the BIST select) and the BIST done flag reach pclk through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.req_addr", "u_apb_regs.req_write", "u_apb_regs.req_wdata"]
reason = "address, write flag and write data are loaded before the request rises and held until the acknowledge is seen, and the core captures them through a clock gate enabled by the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.core_rdata", "u_apb_regs.core_err"]
reason = "read data and error flag are loaded when the core ends an access and held until the next one, and the APB side takes them only when the synchronized acknowledge ends the transfer"

[[crossing]]
scheme = "other"
from = ["u_mbist.pass", "u_mbist.fail", "u_mbist.cycles"]
modes = ["bist"]
reason = "BIST results are loaded at the edge that ends a run, while busy is still set, and held until the next run ends. The APB copy is clocked only while the synchronized done flag is set and busy is clear. In bist the case analysis on the BIST select holds busy constant, so signoff cannot see that qualifier there; func, where the select is free, checks its structure"

[[crossing]]
scheme = "qualified"
from = ["u_mbist.pass", "u_mbist.fail", "u_mbist.cycles"]
reason = "BIST results are loaded at the edge that ends a run, while busy is still set, and held until the next run ends. The APB copy is clocked only while the synchronized done flag is set and busy is clear"

# NETLIST STRUCTURE
[[allow]]
what = "unread_input"
names = ["cpl_data[9]", "cpl_data[10]", "cpl_data[11]", "cpl_data[12]", "cpl_data[13]", "cpl_data[14]", "cpl_data[15]",
         "cpl_data[16]", "cpl_data[17]", "cpl_data[18]", "cpl_data[19]", "cpl_data[20]", "cpl_data[21]", "cpl_data[22]",
         "cpl_data[23]", "cpl_data[24]", "cpl_data[25]", "cpl_data[26]", "cpl_data[27]", "cpl_data[28]", "cpl_data[29]",
         "cpl_data[30]", "cpl_data[31]"]
reason = "bits 31 to 9 of the completion word are reserved and ignored, only the tag in bits 8 to 0 is read"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]"]
reason = "the slave answers only OKAY and SLVERR, so the low bit of the write response is always 0"
