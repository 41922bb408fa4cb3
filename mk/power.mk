# POWER SOURCES
POWER_SOURCES ?= signoff/hqs.power.toml

.PHONY: power-sources

# signoff reads the committed copy, so after a floorplan change this target is run again and its output committed.
power-sources: bumps
	{ echo "# Generated from the floorplan by make power-sources. Do not edit."; \
	  cat $(FLOW_WORK)/power/power_sources.toml; } > $(POWER_SOURCES).tmp
	mv $(POWER_SOURCES).tmp $(POWER_SOURCES)
