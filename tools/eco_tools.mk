# ===========================================================================
# eco_tools.mk  -  layout and equivalence commands of the ECO rounds
# ===========================================================================

THREADS ?= 8

# A round times both modes at both corners in one session, so the slow and
# the fast Liberty of every cell are read side by side, and each scene
# names the libraries of its corner. The second copy of a cell is warned
# of (STA-9719), which would stop the run under --no-guess.
ECO_PNR = laypnr --no-guess --allow STA-9719 -threads $(THREADS) -exit

# Checks that end each session. A round's timing misses are reported in
# its figures and do not stop it, because a round that reaches its cap
# leaves them to the next. The timing session after it times every net.
ECO_CHECKS_extract =
ECO_CHECKS_round   = placement routed route_violations antennas clocked
ECO_CHECKS_timing  = clocked timed

# Repair options of the rounds, which are this tool's own. The frozen
# check allows sizes and buffers alone, so no logic is rebuilt or cloned,
# no register copied, no pin swapped and no buffer removed, and neither
# the clock tree nor the rest of the die is placed again. The setup steps
# go from sizes to buffers to cell moves, and hold pads only the ends that
# miss.
export ECO_SETUP_OPTIONS = -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_remap -skip_vt_swap \
                           -skip_last_gasp -skip_placing_again -copy_registers off
export ECO_HOLD_OPTIONS  = -hold_missed_only -skip_pin_swap -skip_gate_cloning -skip_placing_again
export ECO_SIZE_STEP     = -sequence size
export ECO_BUFFER_STEP   = -sequence {size buffer}
export ECO_MOVE_STEP     =

# $(call eco_layout,SCRIPT,LOG,STEP) with the step's variables set by the
# caller. Run time and peak memory go beside the log.
define eco_layout
	LAYOUT_HOOK=tools/hooks/backend_checks.tcl BACKEND_CHECKS="$(ECO_CHECKS_$(3))" \
	    /usr/bin/time -f "wall_s %e\npeak_kb %M" -o $(basename $(2))_resources.txt \
	    $(ECO_PNR) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# A round's routed netlist against the reference written from the RTL at
# synthesis, with the job of the stitched netlist's proof.
# $(call eco_equiv,NETLIST,REFERENCE_DIR,FOLDER)
eco_equiv = $(call prove,$(1),$(2),$(3))

# Checks that end the rewiring of a metal fix, before its nets are routed
ECO_CHECKS_rewire = placement clocked
ECO_CHECKS_held_route = routed
ECO_CHECKS_held_check = placement routed route_violations antennas
ECO_CHECKS_fix_finish = placement routed route_violations antennas clocked

# Router options of the metal fix's scratch session. Antennas are cured by
# metal bridges alone, and timing is not used to pick repeaters, so no
# cell is added. The wiring check looks for opens on the spliced result.
export HELD_ROUTE_OPTIONS = -bridge_antennas -no_timing
export HELD_WIRING_CHECK  = check_wiring

# The router's count of pins without an access point, from the line on
# which it stops (DRT-0073); empty when the log has no such line.
# $(call shut_in_count,LOG)
shut_in_count = sed -n 's/.*\[ERROR DRT-0073\] .* \([0-9][0-9]*\) pins\{0,1\} ha[sv]e\{0,1\} none.*/\1/p' $(1) | head -1
