# libraries for each corner, netlists linked, parasitics of each level read
set name $::env(CHECK_NAME)
foreach file [concat $::env(FLAT_NETLISTS) $::env(FLAT_SPEFS)] {
  if {![file exists $file]} {
    puts "FAIL $name: no file $file"
    exit 1
  }
}

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corners $::env(FLAT_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT SLVT RVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty -corner $corner [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }

  if {[info exists ::env(FLAT_BANK_VIEWS)]} {
    read_liberty -corner $corner $::env(FLAT_BANK_VIEWS)/tywyn_bank_${corner}.lib
  }

  # the macros have one typical view, read again for each corner
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
  read_liberty -corner $corner $lib_dir/fakeram7_64x28.lib
}

foreach netlist $::env(FLAT_NETLISTS) {
  read_verilog $netlist
}

# the bank parasitics are read under each instance, which needs the hierarchy kept
if {$::env(FLAT_TOP) ne "tywyn_bank" && ![info exists ::env(FLAT_BANK_VIEWS)]} {
  link_design -hier $::env(FLAT_TOP)
} else {
  link_design $::env(FLAT_TOP)
}

# The first SPEF is the top's own. Every bank instance takes the bank's
# SPEF under its own path, so all eight share one extraction.
lassign $::env(FLAT_SPEFS) top_spef bank_spef
set banks {}
if {$::env(FLAT_TOP) ne "tywyn_bank" && ![info exists ::env(FLAT_BANK_VIEWS)]} {
  set banks [lsort [lmap cell [get_cells -filter "ref_name == tywyn_bank" *] {get_full_name $cell}]]
  if {[llength $banks] == 0} {
    puts "FAIL $name: no tywyn_bank instance in $::env(FLAT_TOP)"
    exit 1
  }
}
foreach corner $corners {
  read_spef -corner $corner $top_spef
  foreach bank $banks {
    read_spef -corner $corner -path $bank $bank_spef
  }
}

# A driver with loads but no parasitics would time as ideal. Outputs that
# drive nothing, such as unused macro bits, have no wire to extract.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  puts "FAIL $name: the parasitic annotation report could not be read"
  exit 1
}
set unannotated 0
set partial 0
set count unannotated
foreach line [split $annotation "\n"] {
  if {[string match "Found * partially unannotated drivers*" $line]} {
    set count partial
    continue
  }
  if {![regexp {^\s+(\S+)$} $line -> driver]} {
    continue
  }
  set pin [get_pins -quiet $driver]
  set port [get_ports -quiet $driver]
  if {[llength $pin] == 0 && [llength $port] == 1 && [get_property $port direction] eq "input"} {
    # sign-off's extraction leaves out the nets of unused inputs
    set net [get_nets -quiet -of_objects $port]
    if {[llength $net] == 0 || [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0} {
      continue
    }
  }
  if {[llength $pin] == 1} {
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 0} {
      continue
    }
    if {[llength $net] == 1 && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 &&
        [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
      continue
    }
  }
  incr $count
  if {$unannotated + $partial <= 10} {
    puts "without parasitics: $driver"
  }
}
set annotation_text "$unannotated drivers with loads have no parasitics and $partial are only partly annotated"
