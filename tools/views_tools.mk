# ===========================================================================
# views_tools.mk  -  layout command of the hand-off views
# ===========================================================================

# The timing model leaves out exceptions with -to or -through and warns
# that it may be too tight (LPN-0006). Those of the constraints bound the
# crossings between registers inside the block, and no port's path runs
# through them, so the model loses nothing.
VIEWS_PNR = laypnr --no-guess --allow LPN-0006 -threads $(THREADS) -exit

# $(call view_layout,SCRIPT,LOG) with the view's variables set by the
# caller. Run time and peak memory go beside the log.
define view_layout
	/usr/bin/time -f "wall_s %e\npeak_kb %M" -o $(basename $(2))_resources.txt \
	    $(VIEWS_PNR) $(1) > $(2) 2>&1 || (tail -30 $(2); exit 1)
endef
