# platform views, then the level's own DEF
set platform $::env(FLOW_HOME)/platforms/asap7
if {![file exists $::env(CHECK_DEF)]} {
  puts "FAIL $::env(CHECK_NAME): no layout at $::env(CHECK_DEF)"
  exit 1
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeram7_64x28.lef
foreach lef [split [string trim [expr {[info exists ::env(CHECK_LEFS)] ? $::env(CHECK_LEFS) : ""}]]] {
  if {$lef eq ""} {
    continue
  }
  if {![file exists $lef]} {
    puts "FAIL $::env(CHECK_NAME): no abstract at $lef"
    exit 1
  }
  read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# A placed DEF gives the same figures, but only the routed layout is the
# target's, so it is refused unless the caller asks for a trial run.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  if {[info exists ::env(CHECK_UNROUTED)] && $::env(CHECK_UNROUTED)} {
    puts "note: $::env(CHECK_DEF) is not routed, trial figures only"
  } else {
    puts "FAIL $::env(CHECK_NAME): $::env(CHECK_DEF) holds no routing"
    exit 1
  }
}
