# Wire parasitics for estimates

# The values are printed by scripts/wire_rc_fit.py, fitted to the sign-off
# extraction of route-5 (record correlation-1) per um of global route and per
# via that the estimate counts. Capacitance at slow is the extraction's times
# 1.12 and at fast times 0.88, as the sign-off scales its SPEF. Every line
# names its corner, so that the database's cut resistances are left alone.
# Only the set_corner_rc lines are printed by the script.

# Start from the platform's values, which also cover Metal1 and the top
# metals
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# Name the corners. A session with one corner, as the own checks run, is
# timed at the slow corner.
set slow_corner slow
set fast_corner fast
if {[sta::scenes] eq "default"} {
  set slow_corner default
  set fast_corner {}
}
proc set_corner_rc {corner args} {
  if {$corner ne ""} {
    {*}$args -corner $corner
  }
}

# Routing layers at the slow corner
set_corner_rc $slow_corner set_layer_rc -layer Metal2 -resistance 5.24e-4 -capacitance 1.20e-4
set_corner_rc $slow_corner set_layer_rc -layer Metal3 -resistance 4.77e-4 -capacitance 1.77e-4
set_corner_rc $slow_corner set_layer_rc -layer Metal4 -resistance 4.57e-4 -capacitance 1.78e-4
set_corner_rc $slow_corner set_layer_rc -layer Metal5 -resistance 4.71e-4 -capacitance 2.02e-4

# Routing layers at the fast corner
set_corner_rc $fast_corner set_layer_rc -layer Metal2 -resistance 5.24e-4 -capacitance 9.44e-5
set_corner_rc $fast_corner set_layer_rc -layer Metal3 -resistance 4.77e-4 -capacitance 1.39e-4
set_corner_rc $fast_corner set_layer_rc -layer Metal4 -resistance 4.57e-4 -capacitance 1.40e-4
set_corner_rc $fast_corner set_layer_rc -layer Metal5 -resistance 4.71e-4 -capacitance 1.59e-4

# Vias. The global-route estimate counts a Via1 at nearly every pin (850,000
# against 448,000 cuts routed), so Via1 and Via2 come out below the 20 ohm
# of the tech LEF.
set_corner_rc $slow_corner set_layer_rc -via Via1 -resistance 1.45e-2
set_corner_rc $slow_corner set_layer_rc -via Via2 -resistance 1.47e-2
set_corner_rc $slow_corner set_layer_rc -via Via3 -resistance 1.81e-2
set_corner_rc $slow_corner set_layer_rc -via Via4 -resistance 1.96e-2
set_corner_rc $fast_corner set_layer_rc -via Via1 -resistance 1.45e-2
set_corner_rc $fast_corner set_layer_rc -via Via2 -resistance 1.47e-2
set_corner_rc $fast_corner set_layer_rc -via Via3 -resistance 1.81e-2
set_corner_rc $fast_corner set_layer_rc -via Via4 -resistance 1.96e-2

# Placement estimates, per um of Steiner length, vias included
set_corner_rc $slow_corner set_wire_rc -signal -resistance 1.30e-3 -capacitance 2.10e-4
set_corner_rc $slow_corner set_wire_rc -clock -resistance 1.44e-3 -capacitance 1.87e-4
set_corner_rc $fast_corner set_wire_rc -signal -resistance 1.30e-3 -capacitance 1.65e-4
set_corner_rc $fast_corner set_wire_rc -clock -resistance 1.44e-3 -capacitance 1.47e-4

# Read an extracted SPEF at each corner, its capacitance scaled as the
# sign-off scales it. The copies are written beside the SPEF, once in a
# session, since the repair stage reads the same SPEF for every mode.
set ::spef_scales [dict create $slow_corner 1.12]
if {$fast_corner ne ""} {
  dict set ::spef_scales $fast_corner 0.88
}
set ::spef_copies [dict create]
proc read_corner_spef {spef} {
  dict for {corner scale} $::spef_scales {
    set scaled [file rootname $spef]_$corner.spef
    if {[dict exists $::spef_copies $scaled]} {
      read_corner_copy $corner $scaled
      continue
    }
    set input [open $spef]
    set output [open $scaled w]
    set found 0
    while {[gets $input line] >= 0} {
      if {[regexp {^\*C_UNIT 1 PF$} $line]} {
        puts $output "*C_UNIT $scale PF"
        set found 1
        break
      }
      puts $output $line
    }
    if {!$found} {
      close $input
      close $output
      error "$spef has no *C_UNIT 1 PF line to scale."
    }
    fcopy $input $output
    close $input
    close $output
    dict set ::spef_copies $scaled 1
    read_corner_copy $corner $scaled
  }
}

proc read_corner_copy {corner scaled} {
  if {$corner eq "default"} {
    read_spef $scaled
  } else {
    read_spef -corner $corner $scaled
  }
}
