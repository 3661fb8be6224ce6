# ===========================================================================
# lockstep_sim.mk  -  simulator command of the lockstep testbench
# ===========================================================================

# An RTL run as simulate_rtl makes it, with the kit's functional memory
# models and every specify block off. In zero delay the wrapper registers
# change on the edge that clocks the macro, which the models' timing checks
# would report as hold violations.
# $(call simulate_lockstep,FOLDER,TOP,FILES,LOG)
simulate_lockstep = $(call simulate_rtl,$(1),$(2),-nospecify -DFUNCTIONAL $(3),$(4))

# A line of the log that reports an error or a failed assertion
SIM_ERROR_PATTERN = ^(ERROR|FATAL):
