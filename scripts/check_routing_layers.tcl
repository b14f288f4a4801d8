# Routing layer check

set top_layer_name Metal5
set shown_limit 5

set odb_file build/flow/results/ihp-sg13g2/nurbs_chip/base/6_final.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}

proc fail {message} {
  puts "FAIL routing_layers: $message"
  exit 1
}

# Read the routed database
if {![file exists $odb_file]} {
  fail "$odb_file not found"
}
puts "Reading $odb_file"
if {[catch {read_db $odb_file} message]} {
  fail "can't read $odb_file: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_file holds no block"
}
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set top_layer [$tech findLayer $top_layer_name]
if {$top_layer eq "NULL"} {
  fail "the technology has no layer $top_layer_name"
}
set top_level [$top_layer getRoutingLevel]

proc um {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc at {point} {
  if {$point eq ""} {
    return "the start of a path"
  }
  lassign $point x y
  return "([um $x], [um $y]) um"
}

proc above_top {layer} {
  global top_level
  return [expr {[$layer getRoutingLevel] > $top_level}]
}

set offenders {}
proc offend {net what layer location} {
  global offenders
  lappend offenders "[$net getName] $what on [$layer getName] at $location"
}

# Judge a via by its top layer, since a cut layer has no routing level
proc via_top {via} {
  set layer [$via getTopLayer]
  if {$layer eq "NULL"} {
    fail "via [$via getName] has no top layer"
  }
  return $layer
}

foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  set opcode([set ::odb::dbWireDecoder_$name]) $name
}

array set segments {}
array set vias {}
array set patches {}
array set special {}
set signal_nets 0
set routed_nets 0
set special_nets 0
set supply_nets 0

set nets [$block getNets]
puts "Decoding the wires of [llength $nets] nets"
foreach net $nets {
  if {[$net getSigType] in {POWER GROUND}} {
    incr supply_nets
    continue
  }
  incr signal_nets

  # Decode the regular wire, path by path
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    incr routed_nets
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set previous ""
    while {1} {
      set code [$decoder next]
      if {![info exists opcode($code)]} {
        fail "net [$net getName] has a wire record of unknown type $code"
      }
      set kind $opcode($code)
      if {$kind eq "END_DECODE"} {
        break
      }
      switch $kind {
        PATH - JUNCTION - SHORT - VWIRE {
          set layer [$decoder getLayer]
          if {$layer eq "NULL"} {
            fail "net [$net getName] has a path without a layer"
          }
          set previous ""
        }
        POINT - POINT_EXT {
          lassign [$decoder getPoint] x y
          if {$previous ne "" && $previous ne [list $x $y]} {
            incr segments([$layer getName])
            if {[above_top $layer]} {
              offend $net segment $layer "[at $previous] to [at [list $x $y]]"
            }
          }
          set previous [list $x $y]
        }
        VIA - TECH_VIA {
          set via [expr {$kind eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
          set via_layer [via_top $via]
          incr vias([$via_layer getName])
          if {[above_top $via_layer]} {
            offend $net "via [$via getName]" $via_layer [at $previous]
          }
          set layer [$decoder getLayer]
        }
        RECT {
          incr patches([$layer getName])
          if {[above_top $layer]} {
            offend $net patch $layer [at $previous]
          }
        }
        ITERM - BTERM - RULE {}
        default {
          fail "net [$net getName] has a wire record $kind that the check does not read"
        }
      }
    }
  }

  # Check the special wires of signal nets, if any
  set swires [$net getSWires]
  if {[llength $swires]} {
    incr special_nets
  }
  foreach swire $swires {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {$via eq "NULL"} {
          fail "net [$net getName] has a special via of unknown type"
        }
        set layer [via_top $via]
        set what "special via [$via getName]"
      } else {
        set layer [$box getTechLayer]
        if {$layer eq "NULL"} {
          fail "net [$net getName] has a special shape without a layer"
        }
        set what "special wire"
      }
      incr special([$layer getName])
      if {[above_top $layer]} {
        offend $net $what $layer "[at [list [$box xMin] [$box yMin]]] to [at [list [$box xMax] [$box yMax]]]"
      }
    }
  }
}

# Count the port pins of signal nets, which are not wires
array set port_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      incr port_pins([[$box getTechLayer] getName])
    }
  }
}

# Report what was read
proc by_layer {counts} {
  upvar $counts table
  set text {}
  foreach layer [lsort -dictionary [array names table]] {
    lappend text "$layer $table($layer)"
  }
  return [expr {[llength $text] ? [join $text {, }] : "none"}]
}
puts "Nets: $signal_nets signal nets, $routed_nets with a wire, $special_nets with special wires; $supply_nets supply nets left aside"
puts "Segments by layer: [by_layer segments]"
puts "Vias by top layer: [by_layer vias]"
puts "Patches by layer: [by_layer patches]"
puts "Special wires and vias of signal nets by layer: [by_layer special]"
puts "Port pins of signal nets by layer, not counted as wires: [by_layer port_pins]"

set segment_count 0
foreach layer [array names segments] {
  incr segment_count $segments($layer)
}
if {$segment_count == 0} {
  fail "no signal wire segment in $odb_file, so it is not a routed database"
}

# Judge
if {[llength $offenders]} {
  foreach offender [lrange $offenders 0 [expr {$shown_limit - 1}]] {
    puts "  $offender"
  }
  fail "[llength $offenders] shapes of signal nets above $top_layer_name (wires, vias and patches)"
}
puts "PASS routing_layers: $segment_count signal segments, none above $top_layer_name"
