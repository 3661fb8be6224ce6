# ===========================================================================
# reset_crossing.mk  -  registers upset by the core reset's assertion
# ===========================================================================

# Included by the Makefile after flow/checks.mk. The check reads a
# synthesized netlist with scan_mode and scan_en held at 0 and lists every
# register outside the domain of rst_n whose data inputs depend on logic
# that the asynchronous assertion of rst_n changes.

RESET_CROSSING_LIBS   = $(addprefix --liberty ,$(SLOW_LIB) $(MACRO_SLOW_LIBS))
RESET_CROSSING_CASES  = tests/cases/reset_crossing
RESET_CROSSING_LISTED ?=

.PHONY: reset-crossing reset-crossing-negative reset-crossing-test

reset-crossing: $(FLOW)/synth/$(DESIGN_NAME).v scripts/reset_crossing.py
	@mkdir -p $(CHECKS)
	python3 scripts/reset_crossing.py $< $(RESET_CROSSING_LIBS) $(addprefix --listed ,$(RESET_CROSSING_LISTED)) \
	    --report $(CHECKS)/reset_crossing.txt

# The base's netlist, whose core reset clears the clk domain as rst_n falls,
# must fail with u_reg_port.taken and core_rdata among the registers.
reset-crossing-negative: build/flow/synth/$(DESIGN_NAME).v scripts/reset_crossing.py
	@mkdir -p build/checks
	python3 scripts/reset_crossing.py $< $(RESET_CROSSING_LIBS) --report build/checks/reset_crossing_base.txt; \
	    status=$$?; test $$status -eq 1 || (echo "base netlist: exit $$status, expected 1"; exit 1)
	grep -q 'REPORTED *u_reg_port\.taken' build/checks/reset_crossing_base.txt
	grep -q 'REPORTED *u_reg_port\.core_rdata' build/checks/reset_crossing_base.txt
	@echo "base netlist: the check failed as it must"

# Small netlists of the kit's cells, each with the exit status it must give
reset-crossing-test: scripts/reset_crossing.py
	@for case in pass:0 fail:1 hierarchical:1 unknown_cell:2 unreadable:2; do \
	    name=$${case%:*}; expected=$${case#*:}; \
	    python3 scripts/reset_crossing.py $(RESET_CROSSING_CASES)/$$name.v $(RESET_CROSSING_LIBS) > /dev/null; \
	    status=$$?; \
	    if [ $$status -ne $$expected ]; then echo "$$name.v: exit $$status, expected $$expected"; exit 1; fi; \
	    echo "$$name.v: exit $$status as expected"; \
	done
