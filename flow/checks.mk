# CHECKS OF OUR OWN
# Scan flush of both levels, flat timing across the hierarchy and the shared
# IR-drop budget. Each reads a database or a sign-off output given by the
# variables below, and none runs a flow stage first.
CHECKS := build/checks
chain_count = $(shell sed -n 's/^export SCAN_CHAINS *= *//p' flow/$(1)/config.mk)

.PHONY: check-scan-port check-scan-top check-scan-faults check-flat-timing check-ir check-ir-faults

# SCAN
# The partition's clk_core is its core root, which the top drives from
# scan_clk in test mode.
SCAN_PORT_DB ?= $(PORT_FINAL)/6_final.odb
SCAN_TOP_DB ?= $(TOP_FINAL)/6_final.odb

check-scan-port:
	scripts/scan_flush.py --db $(SCAN_PORT_DB) --out $(CHECKS)/scan_port \
	  --chains $(call chain_count,rsync_port) --clock scan_clk --clock clk_core

check-scan-top:
	scripts/scan_flush.py --db $(SCAN_TOP_DB) --out $(CHECKS)/scan_top \
	  --chains $(call chain_count,rsync) --clock scan_clk

# The flush must fail on the partition's netlist with one SI pin moved to
# the flop's D net (the trace finds the break) and with one SE pin tied low
# (only the simulation sees it).
check-scan-faults: check-scan-port
	mkdir -p $(CHECKS)/scan_faults
	tests/scan/break_chain.py $(CHECKS)/scan_port/netlist.v $(CHECKS)/scan_faults/si.v --pin SI
	tests/scan/break_chain.py $(CHECKS)/scan_port/netlist.v $(CHECKS)/scan_faults/se.v --pin SE
	! scripts/scan_flush.py --db $(SCAN_PORT_DB) --out $(CHECKS)/scan_faults/si --netlist $(CHECKS)/scan_faults/si.v \
	  --chains $(call chain_count,rsync_port) --clock scan_clk --clock clk_core > $(CHECKS)/scan_faults/si.log
	grep -E '^SCAN FLUSH FAIL: chain [0-9]+ (breaks|forks)' $(CHECKS)/scan_faults/si.log
	! scripts/scan_flush.py --db $(SCAN_PORT_DB) --out $(CHECKS)/scan_faults/se --netlist $(CHECKS)/scan_faults/se.v \
	  --chains $(call chain_count,rsync_port) --clock scan_clk --clock clk_core > $(CHECKS)/scan_faults/se.log
	grep -E '^SCAN FLUSH FAIL: 1 of [0-9]+ chains' $(CHECKS)/scan_faults/se.log

# FLAT TIMING
# Each level's SPEF comes from its sign-off run. FLAT_NO_PARASITICS=1 runs
# without them, for figures that are no sign-off figures.
FLAT_TOP_DB ?= $(TOP_FINAL)/6_final.odb
FLAT_PORT_DB ?= $(PORT_FINAL)/6_final.odb
FLAT_TOP_PARASITICS ?= build/signoff/rsync/parasitics
FLAT_PORT_PARASITICS ?= build/signoff/rsync_port/parasitics
FLAT_NO_PARASITICS ?= 0

check-flat-timing:
	FLAT_OUT=$(CHECKS)/flat FLAT_JOBS=2 FLAT_NO_PARASITICS=$(FLAT_NO_PARASITICS) \
	  FLAT_TOP_DB=$(FLAT_TOP_DB) FLAT_PORT_DB=$(FLAT_PORT_DB) \
	  FLAT_TOP_PARASITICS=$(FLAT_TOP_PARASITICS) FLAT_PORT_PARASITICS=$(FLAT_PORT_PARASITICS) \
	  scripts/flat_timing.sh

# IR DROP
# The drops of the two levels add, so their sum is held to the specification's 3%.
IR_TOP_SIGNOFF ?= build/signoff/rsync
IR_PORT_SIGNOFF ?= build/signoff/rsync_port
IR_LIMIT_PCT := 3.0

check-ir:
	scripts/ir_sum.py --top $(IR_TOP_SIGNOFF) --partition $(IR_PORT_SIGNOFF) --limit $(IR_LIMIT_PCT)

# Two made-up pairs of reports: 2.1% and 1.2% must fail, 2.2% and 0.6% pass.
ir_case = mkdir -p $(CHECKS)/ir_faults/$(1)/$(2) && \
  printf '{"name": "%s", "checks": {"ir": {"status": "pass", "items": [], "figures": {"ir_drop_pct": {"value": %s}}}}}\n' \
  $(2) $(3) > $(CHECKS)/ir_faults/$(1)/$(2)/report.json

check-ir-faults:
	$(call ir_case,over,top,2.1)
	$(call ir_case,over,port,1.2)
	$(call ir_case,within,top,2.2)
	$(call ir_case,within,port,0.6)
	! scripts/ir_sum.py --top $(CHECKS)/ir_faults/over/top --partition $(CHECKS)/ir_faults/over/port --limit $(IR_LIMIT_PCT)
	scripts/ir_sum.py --top $(CHECKS)/ir_faults/within/top --partition $(CHECKS)/ir_faults/within/port --limit $(IR_LIMIT_PCT)
