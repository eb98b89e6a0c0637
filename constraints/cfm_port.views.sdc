# ----------------------------------------------------------------
# cfm_port.views.sdc
# Port partition constraints for writing its timing views
# ----------------------------------------------------------------

# The functional constraints, with no driver on the clock ports: the
# timing view would count such a driver into every arc, and the top's
# clock tree would then be balanced against a latency that is not there.
set ::clock_port_drivers 0
source [file join [file dirname [info script]] cfm_port.func.sdc]
