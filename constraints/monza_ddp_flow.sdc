# ---------------------------------------------------------------------------
# monza_ddp_flow.sdc  Implementation constraints with test pins free
# ---------------------------------------------------------------------------

# The functional constraints with scan_mode and scan_en left toggling, so
# that placement and repair also see the shift and bypass paths.
set ::flow_scan_free 1
source [file join [file dirname [info script]] monza_ddp_func.sdc]
