# Via resistance for OpenROAD's extractor

# The technology LEF gives the cut layers no resistance, so an extraction of
# the database alone takes every via as a short. The kit's resistance file
# gives each via's resistance to the timer's wire estimates only. Here the
# same values go onto the database's cut layers, in ohms per cut, so that
# OpenROAD's extractor counts the vias as sign-off's extraction does.
set rc_file $::env(SET_RC_TCL)
set via_ohms [dict create]
set stream [open $rc_file r]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)\s*$} $line -> layer kilohms]} {
    dict set via_ohms $layer [expr {$kilohms * 1000.0}]
  }
}
close $stream
if {[dict size $via_ohms] == 0} {
  error "Via resistance: no via resistance in $rc_file"
}

# Every cut layer that carries signal or clock wires must have a value
set tech [ord::get_db_tech]
foreach layer {V1 V2 V3 V4 V5 V6} {
  if {![dict exists $via_ohms $layer]} {
    error "Via resistance: $rc_file gives no resistance for $layer"
  }
}
dict for {layer ohms} $via_ohms {
  set cut [$tech findLayer $layer]
  if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
    error "Via resistance: $layer is not a cut layer of the technology"
  }
  $cut setResistance $ohms
}
puts "Via resistance: [join [lmap {layer ohms} $via_ohms {format "%s %.1f" $layer $ohms}] {, }] ohm per cut from $rc_file"
