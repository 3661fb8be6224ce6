# ===========================================================================
# reset_crossing.mk  -  registers upset by a reset's assertion
# ===========================================================================

# Included by the Makefile after flow/checks.mk. The check reads a
# synthesized netlist with scan_mode and scan_en held at 0 and lists every
# register outside the domain of a reset whose data inputs depend on logic
# that the reset's asynchronous assertion changes. It runs once for rst_n
# and once for reg_rst_n.

RESET_CROSSING_LIBS   = $(addprefix --liberty ,$(SLOW_LIB) $(MACRO_SLOW_LIBS))
RESET_CROSSING_CASES  = tests/cases/reset_crossing

# Every design that main builds asserts both resets in step with their
# clocks. The record of a take sees rst_n as it arrives, and the request
# register sees reg_rst_n, so that nothing is taken or sent once either has
# fallen. Each settles either way where its reset falls at the edge, and
# both outcomes are documented. The base's RTL, which the negative runs
# read, keeps the asynchronous assertion.
RESETS_IN_STEP = a3 t12 f140 m8

ifneq ($(filter $(DERIVATIVE),$(RESETS_IN_STEP)),)
RESET_CROSSING_LISTED      = u_reg_port.taken
RESET_CROSSING_PORT_LISTED = u_reg_port.req_held

# The four-state check's clocks are 8.85 and 25 ns. Each domain is cleared
# at the second or third edge of its clock after its reset falls, so the
# outputs behind it are known three periods after the fall. in_ready,
# out_valid, reg_ack and reg_rdata are gated by the pins and are checked
# from the fall.
XPROP_CORE_SETTLE_NS = 26.551
XPROP_PORT_SETTLE_NS = 75.001
endif

RESET_CROSSING_LISTED      ?=
RESET_CROSSING_PORT_LISTED ?=

.PHONY: reset-crossing reset-crossing-negative reset-crossing-test

reset-crossing: $(FLOW)/synth/$(DESIGN_NAME).v scripts/reset_crossing.py
	@mkdir -p $(CHECKS)
	python3 scripts/reset_crossing.py $< $(RESET_CROSSING_LIBS) $(addprefix --listed ,$(RESET_CROSSING_LISTED)) \
	    --report $(CHECKS)/reset_crossing.txt
	python3 scripts/reset_crossing.py $< $(RESET_CROSSING_LIBS) --reset reg_rst_n \
	    $(addprefix --listed ,$(RESET_CROSSING_PORT_LISTED)) --report $(CHECKS)/reset_crossing_port.txt

# The base's netlist, whose resets clear their domains as the pins fall,
# must fail for rst_n with u_reg_port.taken and core_rdata among the
# registers, and for reg_rst_n with the holding registers and the request
# synchronizer's first stage.
reset-crossing-negative: build/flow/synth/$(DESIGN_NAME).v scripts/reset_crossing.py
	@mkdir -p build/checks
	python3 scripts/reset_crossing.py $< $(RESET_CROSSING_LIBS) --report build/checks/reset_crossing_base.txt; \
	    status=$$?; test $$status -eq 1 || (echo "base netlist, rst_n: exit $$status, expected 1"; exit 1)
	grep -q 'REPORTED *u_reg_port\.taken' build/checks/reset_crossing_base.txt
	grep -q 'REPORTED *u_reg_port\.core_rdata' build/checks/reset_crossing_base.txt
	python3 scripts/reset_crossing.py $< $(RESET_CROSSING_LIBS) --reset reg_rst_n \
	    --report build/checks/reset_crossing_base_port.txt; \
	    status=$$?; test $$status -eq 1 || (echo "base netlist, reg_rst_n: exit $$status, expected 1"; exit 1)
	grep -q 'REPORTED *u_reg_port\.hold_wdata' build/checks/reset_crossing_base_port.txt
	grep -q 'REPORTED *u_reg_port\.u_req_sync\.meta' build/checks/reset_crossing_base_port.txt
	@echo "base netlist: the check failed for both resets as it must"

# Small netlists of the kit's cells, each with the exit status it must give
reset-crossing-test: scripts/reset_crossing.py
	@for case in pass:0 masked:0 fail:1 glitch:1 hierarchical:1 unknown_cell:2 unreadable:2; do \
	    name=$${case%:*}; expected=$${case#*:}; \
	    python3 scripts/reset_crossing.py $(RESET_CROSSING_CASES)/$$name.v $(RESET_CROSSING_LIBS) > /dev/null; \
	    status=$$?; \
	    if [ $$status -ne $$expected ]; then echo "$$name.v: exit $$status, expected $$expected"; exit 1; fi; \
	    echo "$$name.v: exit $$status as expected"; \
	done
