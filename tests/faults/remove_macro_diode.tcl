# SRAM pin without its diode

# Deliberately broken copy: the diode beside the first SRAM input whose net
# has no other diode leaves its net
read_db $::env(FAULT_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match macro_diode_* [$inst getName]] && [$inst getPlacementStatus] eq "FIRM"} {
    set iterm [$inst findITerm A]
    set diodes 0
    foreach other [[$iterm getNet] getITerms] {
      if {[[[$other getInst] getMaster] getType] eq "CORE_ANTENNACELL"} {
        incr diodes
      }
    }
    if {$diodes > 1} continue
    puts "Took [$inst getName] off net [[$iterm getNet] getName]"
    $iterm disconnect
    write_db $::env(FAULT_OUT)
    exit 0
  }
}
puts "No SRAM pin diode found"
exit 1
