# ==============================================================================
# eco_repair.tcl
# Layout tool settings of the ECO's repair stage
# ==============================================================================

# Noise cures buffer nets among and over hardened blocks to sharpen their
# edges; no sign-off limit asks for them. On the ECO'd top they took repair
# from 57 to 222 cells in one trial, against the ECO's goal of 1,200 added
# cells in all.
set_signoff_parts -noise_cures 0
