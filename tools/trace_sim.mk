# ===========================================================================
# trace_sim.mk  -  simulator command of the port trace runs
# ===========================================================================

# One testbench entry, run from WORKDIR, which holds that bench's test
# data, with the kit's functional memory models and every specify block
# off. The run changes folder in a subshell, so the file list, the time
# and the log are given by absolute paths.
# $(call simulate_trace,FOLDER,WORKDIR,TOP,FILES,LOG)
define simulate_trace
printf '%s\n' -nospecify -DFUNCTIONAL $(4) > $(1)/files.f && \
    (cd $(2) && /usr/bin/time -f 'wall_s %e' -o $(abspath $(1))/time.txt \
    timeout $(SIM_SECONDS) $(SIMULATOR) -f $(abspath $(1))/files.f --top $(3) --seed 1 \
    --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) > $(abspath $(5)) 2>&1)
endef

# A line of the log that reports an error or a failed assertion
SIM_ERROR_PATTERN ?= ^(ERROR|FATAL):
