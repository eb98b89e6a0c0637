# ----------------------------------------------------------------
# cfm_top.views.sdc
# Monitor top constraints for writing its timing views
# ----------------------------------------------------------------

# The functional constraints, with no driver on the clock ports, so
# that no driver's delay can enter the view's arcs and the chip's clock
# tree is balanced against the top's own latency alone.
set ::clock_port_drivers 0
source [file join [file dirname [info script]] cfm_top.func.sdc]
