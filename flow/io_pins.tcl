# Pin sides

# Read the die outline
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_height [expr {[$die dy] / double($dbu)}]

# Streams north and south
set_io_pin_constraint -region top:* -pin_names [get_ports {cand_* hit_*}]
set_io_pin_constraint -region bottom:* -pin_names [get_ports {trk_*}]

# Registers, resets and scan west
# The APB pins take the stretch beside the south band, where the APB block sits.
set db [ord::get_db]
set bank_stack [expr {4 * [[$db findMaster fakeram7_256x34] getHeight] / double($dbu) + 3 * $::env(MACRO_STACK_GAP)}]
set south_band [expr {($die_height - $bank_stack) / 2}]
set_io_pin_constraint -region left:0-$south_band -pin_names [get_ports {apb_* core_rst_n}]
set_io_pin_constraint -region left:$south_band-$die_height -pin_names [get_ports {scan_* test_mode}]

# Core clock in the middle of the west edge
place_pin -pin_name core_clk -layer M6 -location [list 0 [expr {$die_height / 2}]] -force_to_die_boundary
