# ===========================================================================
# backend_checks.tcl  -  end checks of the stages after placement
# ===========================================================================

# These stages read the constraints again once the tree is built, which
# redefines the clocks (STA-9735), and time the slow and fast corners in one
# session, where a report without a corner takes the first (STA-1556). The
# router holds no step for the technology LEF's density, current density
# and preferred enclosure rules (DRT-9890). The DRC deck and the supply
# checks of sign-off judge those.
check_run -allow {STA-9735 STA-1556 DRT-9890} $::env(BACKEND_CHECKS)
