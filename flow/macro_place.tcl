# Macro columns

# Read the core outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Group the macros by engine
set engines [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  if {![regexp {engine\D*(\d+)} [$inst getName] -> engine]} {
    utl::error FLW 901 "Macro [$inst getName] names no engine"
  }
  dict lappend engines [scan $engine %d] $inst
}
set columns [dict size $engines]
set column_width [expr {($core_ux - $core_lx) / $columns}]
puts "Macro columns: $columns of [format %.2f $column_width] um"

# Stack the stores west and the hit banks east
# Macros keep 0.108 um apart back to back and 0.96 um apart in a stack, since
# their M4 obstructions count as wide metal, which wants 0.072 um of space, and
# pins next to a stack joint need room for their wires.
set mouth $::env(CHANNEL_MOUTH)
set halo_x $::env(MACRO_ROWS_HALO_X)
set stack_gap $::env(MACRO_STACK_GAP)
set back_gap 0.108
foreach engine [lsort -integer [dict keys $engines]] {
  set west {}
  set east {}
  foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [dict get $engines $engine]] {
    switch [[$inst getMaster] getName] {
      fakeram_256x128 { set west [linsert $west 0 $inst] }
      fakeram_256x64 { lappend west $inst }
      fakeram7_256x34 { lappend east $inst }
    }
  }
  set column_lx [expr {0.054 * round(($core_lx + $engine * $column_width) / 0.054)}]
  set column_ux [expr {0.054 * round(($core_lx + ($engine + 1) * $column_width) / 0.054) - $back_gap}]
  if {$engine == $columns - 1} {
    set column_ux $core_ux
  }
  set stack_height [expr {-$stack_gap}]
  foreach inst $east {
    set stack_height [expr {$stack_height + [[$inst getMaster] getHeight] / double($dbu) + $stack_gap}]
  }
  # Start the stacks on a multiple of 2.16 um, where rows and M4 tracks meet.
  set stack_ly [expr {2.16 * round(($core_ly + $core_uy - $stack_height) / 2 / 2.16)}]

  set y $stack_ly
  foreach inst [lreverse $west] {
    place_macro -macro_name [$inst getName] -location [list $column_lx $y] -orientation MY -exact
    set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $stack_gap}]
  }
  set y $stack_ly
  foreach inst $east {
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    place_macro -macro_name [$inst getName] -location [list [expr {$column_ux - $width}] $y] -orientation R0 -exact
    set y [expr {$y + [[$inst getMaster] getHeight] / double($dbu) + $stack_gap}]
  }
  set stack_uy [expr {$y - $stack_gap}]

  # Keep the channel mouths clear of band logic
  set channel_lx [expr {$column_lx + [[[lindex $west 0] getMaster] getWidth] / double($dbu) + $halo_x}]
  set channel_ux [expr {$column_ux - [[[lindex $east 0] getMaster] getWidth] / double($dbu) - $halo_x}]
  create_blockage -soft -region [list $channel_lx $stack_uy $channel_ux [expr {$stack_uy + $mouth}]]
  create_blockage -soft -region [list $channel_lx [expr {$stack_ly - $mouth}] $channel_ux $stack_ly]
  puts "Engine $engine: stacks [format %.2f $stack_ly] to [format %.2f $stack_uy] um, channel [format %.2f $channel_lx] to [format %.2f $channel_ux] um"
}

# Fix the macros
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "BLOCK"} {
    $inst setPlacementStatus FIRM
  }
}
