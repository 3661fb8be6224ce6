# ===========================================================================
# macro_use_sim.mk  -  simulator command of the macro use harness
# ===========================================================================

# An RTL run with the kit's functional memory models and every specify block
# off, as the lockstep runs take it. The run starts in ROOT, where the bench
# finds its test data, so every path given to it must be absolute. The
# simulator's own warnings go to sim.err, which keeps the bench's last line
# and the count lines together in sim.log.
# $(call simulate_macro_use,FOLDER,ROOT,TOP,TIMESCALE,INCDIRS,FILES,PLUSARGS)
define simulate_macro_use
printf '%s\n' -nospecify -DFUNCTIONAL --timescale $(4) $(addprefix +incdir+,$(5)) $(6) $(7) > $(1)/files.f && \
    cd $(2) && /usr/bin/time -f 'wall_s %e' -o $(1)/time.txt \
    timeout $(SIM_SECONDS) $(SIMULATOR) -f $(1)/files.f --top $(3) --seed 1 \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(1)/sim.log 2> $(1)/sim.err
endef

# A line of the log that reports an error or a failed assertion
MACRO_USE_ERROR_PATTERN = ^(ERROR|FATAL):
