# ===========================================================================
# checks.mk  -  scan shift and reset simulations of the netlists
# ===========================================================================

include tools/sim.mk

CHECKS           ?= build/checks
STITCHED_NETLIST = $(FLOW)/stitch/$(DESIGN_NAME).v
ROUTED_NETLIST   = $(FLOW)/final/$(DESIGN_NAME).v
REVB_NETLIST     = $(REVB)/final/$(DESIGN_NAME).v
STITCH_LOG       = $(FLOW)/stitch/stitch.log

# Faults of the negative runs: chain 3 opened or shortened at its 500th
# flip-flop, and the reset pin of the core reset synchronizer's second
# stage left open.
FAULT_CHAIN    = 3
FAULT_POSITION = 500
FAULT_RESET    = ^\\u_core_reset\.stable

.PHONY: checks scan-shift scan-shift-routed scan-shift-revb scan-shift-negative xprop xprop-routed xprop-revb xprop-negative

checks: scan-shift scan-shift-negative xprop xprop-negative

# The netlists are made by the flow and are not rebuilt here, so these
# targets have no prerequisites. A missing netlist fails the check.
need_netlist = @test -s $(1) || (echo "$@: no netlist $(1)"; exit 1)

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

# The chains are traced in the netlist and must have the lengths that the
# stitch log gives, or with an ECO's flip-flops added to one chain
# (OPTIONS --added N). A pattern is then shifted through all of them at once.
# $(call scan_shift,NETLIST,FOLDER[,OPTIONS])
define scan_shift
	$(call need_netlist,$(1))
	rm -rf $(2)
	mkdir -p $(2)
	python3 scripts/scan_chains.py $(1) --log $(STITCH_LOG) $(3) --include $(2)/chains.svh
	$(call simulate_netlist,$(2),scan_shift_tb,$(1),tests/scan/scan_shift_tb.sv,$(2)/sim.log); \
	    status=$$?; grep -E '^(chain|scan shift)' $(2)/sim.log || tail -20 $(2)/sim.log; \
	    cat $(2)/time.txt; \
	    test $$status -eq 0 && grep -q '^scan shift: PASS' $(2)/sim.log
endef

scan-shift:
	$(call scan_shift,$(STITCHED_NETLIST),$(CHECKS)/scan)

scan-shift-routed:
	$(call scan_shift,$(ROUTED_NETLIST),$(CHECKS)/scan_routed)

scan-shift-revb:
	$(call scan_shift,$(REVB_NETLIST),$(CHECKS)/scan_revb)

# Each faulty copy keeps the lengths of the intact netlist and must fail on
# the faulty chain, in a run that reaches the bench's report. A time-out or
# a simulator error fails this target too.
scan-shift-negative:
	$(call need_netlist,$(STITCHED_NETLIST))
	rm -rf $(CHECKS)/scan_negative
	mkdir -p $(CHECKS)/scan_negative
	python3 scripts/scan_chains.py $(STITCHED_NETLIST) --include $(CHECKS)/scan_negative/chains.svh > /dev/null
	@set -e; for fault in chain-open chain-skip; do \
	    folder=$(CHECKS)/scan_negative/$$fault; mkdir -p $$folder; cp $(CHECKS)/scan_negative/chains.svh $$folder/; \
	    python3 scripts/sim_fault.py $(STITCHED_NETLIST) $$folder/icf.v --fault $$fault \
	        --chain $(FAULT_CHAIN) --position $(FAULT_POSITION); \
	    $(call simulate_netlist,$$folder,scan_shift_tb,$$folder/icf.v,tests/scan/scan_shift_tb.sv,$$folder/sim.log) \
	        && status=0 || status=$$?; \
	    grep -E '^chain $(FAULT_CHAIN) ' $$folder/sim.log || tail -20 $$folder/sim.log; \
	    if [ $$status -eq 1 ] && grep -q 'scan shift: FAIL' $$folder/sim.log \
	            && grep -qE '^chain $(FAULT_CHAIN) .* wrong' $$folder/sim.log; then \
	        echo "$$fault: the check failed as it must"; \
	    else \
	        echo "$$fault: the check did not fail on chain $(FAULT_CHAIN) (exit $$status)"; exit 1; \
	    fi; \
	done

# ---------------------------------------------------------------------------
# Reset from an unknown state
# ---------------------------------------------------------------------------

# Times after the resets fall from which the outputs of the clk and reg_clk
# domains that the pins do not gate must be known
XPROP_CORE_SETTLE_NS ?= 0.001
XPROP_PORT_SETTLE_NS ?= 0.001
XPROP_SETTLE = 'localparam real CORE_SETTLE_NS = %s;\nlocalparam real PORT_SETTLE_NS = %s;\n' \
               $(XPROP_CORE_SETTLE_NS) $(XPROP_PORT_SETTLE_NS)

# $(call xprop,NETLIST,FOLDER)
define xprop
	$(call need_netlist,$(1))
	rm -rf $(2)
	mkdir -p $(2)
	printf $(XPROP_SETTLE) > $(2)/xprop_settle.svh
	$(call simulate_netlist,$(2),xprop_tb,$(1),tests/xprop/xprop_tb.sv,$(2)/sim.log); \
	    status=$$?; tail -16 $(2)/sim.log; cat $(2)/time.txt; \
	    test $$status -eq 0 && grep -q '^xprop: PASS' $(2)/sim.log
endef

xprop:
	$(call xprop,$(STITCHED_NETLIST),$(CHECKS)/xprop)

xprop-routed:
	$(call xprop,$(ROUTED_NETLIST),$(CHECKS)/xprop_routed)

xprop-revb:
	$(call xprop,$(REVB_NETLIST),$(CHECKS)/xprop_revb)

# With the synchronizer's second stage never cleared, the core stays
# unknown after reset, so in_ready must be reported unknown.
xprop-negative:
	$(call need_netlist,$(STITCHED_NETLIST))
	rm -rf $(CHECKS)/xprop_negative
	mkdir -p $(CHECKS)/xprop_negative
	printf $(XPROP_SETTLE) > $(CHECKS)/xprop_negative/xprop_settle.svh
	python3 scripts/sim_fault.py $(STITCHED_NETLIST) $(CHECKS)/xprop_negative/icf.v --fault reset-open \
	    --instance '$(FAULT_RESET)'
	$(call simulate_netlist,$(CHECKS)/xprop_negative,xprop_tb,$(CHECKS)/xprop_negative/icf.v,tests/xprop/xprop_tb.sv,$(CHECKS)/xprop_negative/sim.log) \
	    && status=0 || status=$$?; tail -16 $(CHECKS)/xprop_negative/sim.log; \
	    if [ $$status -eq 1 ] && grep -q 'xprop: FAIL' $(CHECKS)/xprop_negative/sim.log \
	            && grep -qE '^in_ready +unknown' $(CHECKS)/xprop_negative/sim.log; then \
	        echo "reset-open: the check failed as it must"; \
	    else \
	        echo "reset-open: the check did not report in_ready unknown (exit $$status)"; exit 1; \
	    fi

# ---------------------------------------------------------------------------
# Register block unit bench
# ---------------------------------------------------------------------------

# The error counters of the fixed register block are driven through
# saturation and through reads. The same bench must fail on the register
# block of the frozen RTL, whose counters wrap.
REGS_FIXED_RTL ?= $(FIX_SRC)/tree/rtl/icf_regs.v

.PHONY: regs-unit regs-unit-negative

# $(call regs_unit,RTL,FOLDER)
define regs_unit
	@test -s $(1) || (echo "$@: no register block $(1)"; exit 1)
	rm -rf $(2)
	mkdir -p $(2)
	$(call simulate_rtl,$(2),regs_tb,$(1) tests/regs/regs_tb.sv,$(2)/sim.log) && status=0 || status=$$?; \
	    grep -E '^(case|regs:)' $(2)/sim.log || tail -20 $(2)/sim.log
endef

regs-unit: $(if $(filter $(FIX_SRC)/%,$(REGS_FIXED_RTL)),fix-src)
	$(call regs_unit,$(REGS_FIXED_RTL),$(CHECKS)/regs); \
	    test $$status -eq 0 && grep -q '^regs: PASS' $(CHECKS)/regs/sim.log

regs-unit-negative:
	$(call regs_unit,rtl/icf_regs.v,$(CHECKS)/regs_negative); \
	    if [ $$status -eq 1 ] && grep -q '^regs: FAIL' $(CHECKS)/regs_negative/sim.log; then \
	        echo "wrapping counters: the bench failed as it must"; \
	    else \
	        echo "wrapping counters: the bench did not fail (exit $$status)"; exit 1; \
	    fi

# ---------------------------------------------------------------------------
# Register port unit bench
# ---------------------------------------------------------------------------

# The port, the register file and the clock gate under random traffic and
# both resets, in a few seeds. The patch of the fix moves the bench's
# counter model to the fixed rule, and that bench must fail on the frozen
# RTL by its counter checks alone.
REG_PORT_SEEDS      ?= 1 2 3
REG_PORT_FIXED_TREE  = $(FIX_SRC)/tree
REG_PORT_RTL         = icf_sync.v icf_reset_sync.v icf_reg_port.v icf_regs.v icf_clock_gate.v
REG_PORT_STEP_RTL    = icf_sync.v icf_reset_step.v icf_reg_port.v icf_regs.v icf_clock_gate.v

.PHONY: reg-port-unit reg-port-unit-fixed reg-port-unit-negative reg-port-unit-resets reg-port-unit-a3 \
        reg-port-unit-resets-negative

reg-port-unit reg-port-unit-fixed reg-port-unit-negative reg-port-unit-resets reg-port-unit-a3 \
reg-port-unit-resets-negative: SIM_SECONDS = 60

reg-port-unit-resets reg-port-unit-a3 reg-port-unit-resets-negative: REG_PORT_RTL = $(REG_PORT_STEP_RTL)

# One run a seed, in a folder of its own, and its verdict, exit status and
# wall time are printed.
# $(call reg_port_unit,RTL_FOLDER,BENCH_FOLDER,FOLDER)
define reg_port_unit
	@test -s $(2)/reg_port_tb.sv || (echo "$@: no bench $(2)/reg_port_tb.sv"; exit 1)
	@test -s $(1)/icf_regs.v || (echo "$@: no register block $(1)/icf_regs.v"; exit 1)
	rm -rf $(3)
	@for seed in $(REG_PORT_SEEDS); do \
	    folder=$(3)/seed$$seed; mkdir -p $$folder; \
	    $(call simulate_rtl,$$folder,reg_port_tb,-nospecify $(2)/reg_port_tb.sv $(addprefix $(1)/,$(REG_PORT_RTL)) \
	        $(CELL_MODELS) +seed=$$seed,$$folder/sim.log) && status=0 || status=$$?; \
	    echo "$$status" > $$folder/status.txt; \
	    echo "seed $$seed: $$(grep -E '^BENCH (PASS|FAIL)' $$folder/sim.log || echo 'no verdict'), exit $$status, $$(tail -1 $$folder/time.txt)"; \
	done
endef

# Every seed must end in its verdict with the simulator's exit status 0.
# $(call reg_port_passed,FOLDER)
reg_port_passed = for seed in $(REG_PORT_SEEDS); do \
	    test "$$(cat $(1)/seed$$seed/status.txt)" = 0 && grep -q '^BENCH PASS' $(1)/seed$$seed/sim.log || exit 1; \
	done

reg-port-unit:
	$(call reg_port_unit,rtl,tests/reg_port,$(CHECKS)/reg_port)
	@$(call reg_port_passed,$(CHECKS)/reg_port)

reg-port-unit-fixed: fix-src
	$(call reg_port_unit,$(REG_PORT_FIXED_TREE)/rtl,$(REG_PORT_FIXED_TREE)/tests/reg_port,$(CHECKS)/reg_port_fixed)
	@$(call reg_port_passed,$(CHECKS)/reg_port_fixed)

# Each seed must finish and fail, with every failed check a counter check.
# Its first failures are printed.
reg-port-unit-negative: fix-src
	$(call reg_port_unit,rtl,$(REG_PORT_FIXED_TREE)/tests/reg_port,$(CHECKS)/reg_port_negative)
	@for seed in $(REG_PORT_SEEDS); do \
	    folder=$(CHECKS)/reg_port_negative/seed$$seed; \
	    grep -m 3 '^ERROR' $$folder/sim.log | sed "s/^/seed $$seed: /"; \
	    failed=$$(sed -n 's/^BENCH FAIL errors=\([0-9]*\) counter_errors=\1$$/\1/p' $$folder/sim.log); \
	    if [ "$$(cat $$folder/status.txt)" = 0 ] && [ "$${failed:-0}" -gt 0 ]; then \
	        echo "seed $$seed: wrapping counters, $$failed counter checks failed as they must"; \
	    else \
	        echo "seed $$seed: the bench did not fail on the counters alone"; exit 1; \
	    fi; \
	done

# The patch of the resets moves the bench's harness to resets in step. It
# runs on the fixed sources with the patch, the port of the derivatives, and
# on revision A3's, whose register block has the weight readback.
reg-port-unit-resets: resets-src
	$(call reg_port_unit,$(RESETS_SRC)/tree/rtl,$(RESETS_SRC)/tree/tests/reg_port,$(CHECKS)/reg_port_resets)
	@$(call reg_port_passed,$(CHECKS)/reg_port_resets)

reg-port-unit-a3: a3-src
	$(call reg_port_unit,$(A3_SRC)/tree/rtl,$(A3_SRC)/tree/tests/reg_port,$(CHECKS)/reg_port_a3)
	@$(call reg_port_passed,$(CHECKS)/reg_port_a3)

# Two ports that break the resets' outcomes, each on a copy: a request
# register that ignores reg_rst_n as it arrives, and a record of a take that
# ignores rst_n. Every seed must fail on the check named beside each.
REG_PORT_MUTANTS = "request_pin:request first sampled in port reset reached the core" \
                   "take_pin:access taken after rst_n fell was acknowledged"
REG_PORT_MUTANT_request_pin = s/(req_held | (start & port_pin_n))/(req_held | start)/
REG_PORT_MUTANT_take_pin    = s/(taken | (core_rst_n & rst_pin_n))/(taken | core_rst_n)/

reg-port-unit-resets-negative: resets-src
	rm -rf $(CHECKS)/reg_port_mutants
	mkdir -p $(CHECKS)/reg_port_mutants/request_pin/rtl $(CHECKS)/reg_port_mutants/take_pin/rtl
	cp $(RESETS_SRC)/tree/rtl/*.v $(CHECKS)/reg_port_mutants/request_pin/rtl/
	cp $(RESETS_SRC)/tree/rtl/*.v $(CHECKS)/reg_port_mutants/take_pin/rtl/
	sed -i '$(REG_PORT_MUTANT_request_pin)' $(CHECKS)/reg_port_mutants/request_pin/rtl/icf_reg_port.v
	sed -i '$(REG_PORT_MUTANT_take_pin)' $(CHECKS)/reg_port_mutants/take_pin/rtl/icf_reg_port.v
	! cmp -s $(RESETS_SRC)/tree/rtl/icf_reg_port.v $(CHECKS)/reg_port_mutants/request_pin/rtl/icf_reg_port.v
	! cmp -s $(RESETS_SRC)/tree/rtl/icf_reg_port.v $(CHECKS)/reg_port_mutants/take_pin/rtl/icf_reg_port.v
	$(call reg_port_unit,$(CHECKS)/reg_port_mutants/request_pin/rtl,$(RESETS_SRC)/tree/tests/reg_port,$(CHECKS)/reg_port_mutants/request_pin/run)
	$(call reg_port_unit,$(CHECKS)/reg_port_mutants/take_pin/rtl,$(RESETS_SRC)/tree/tests/reg_port,$(CHECKS)/reg_port_mutants/take_pin/run)
	@for pair in $(REG_PORT_MUTANTS); do \
	    mutant=$${pair%%:*}; check=$${pair#*:}; \
	    for seed in $(REG_PORT_SEEDS); do \
	        log=$(CHECKS)/reg_port_mutants/$$mutant/run/seed$$seed/sim.log; \
	        if grep -q '^BENCH FAIL errors=' $$log && grep -q "^ERROR [0-9]*: $$check" $$log; then \
	            echo "$$mutant seed $$seed: failed on '$$check' as it must"; \
	        else \
	            echo "$$mutant seed $$seed: the bench did not fail on '$$check'"; exit 1; fi; \
	    done; \
	done
