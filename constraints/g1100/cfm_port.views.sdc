# ----------------------------------------------------------------
# cfm_port.views.sdc
# Port partition view constraints, 1.1 GHz grade
# ----------------------------------------------------------------

# The grade's functional constraints, with no driver on the clock
# ports: the timing view would count such a driver into every arc.
set ::clock_port_drivers 0
source [file join [file dirname [info script]] cfm_port.func.sdc]
