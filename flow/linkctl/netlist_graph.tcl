set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_256x32.lef
read_verilog $::env(GRAPH_NETLIST)
link_design $::env(GRAPH_TOP)

set block [ord::get_db_block]
set folder $::env(GRAPH_OUT)
file mkdir $folder
set header "#netlist-graph\tdesign=$::env(GRAPH_TOP)"

# NETS
set net_ids [dict create]
set net_list {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set net_ids [$net getName] [llength $net_list]
  lappend net_list $net
}

# INSTANCES AND PINS
set instances [open $folder/instances.tsv w]
set pins [open $folder/pins.tsv w]
puts $instances "$header\ninst\tname\tmaster\tx\ty\torient\tstatus\tflags"
puts $pins "$header\npin\tinst\tname\tdir\tnet"
set driver [dict create]
set pin_id 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || ![dict exists $net_ids [$net getName]]} continue
  set io [$bterm getIoType]
  set dir [dict get {INPUT in OUTPUT out INOUT inout} $io]
  puts $pins "$pin_id\t-1\t[$bterm getName]\t$dir\t[dict get $net_ids [$net getName]]"
  if {$dir eq "in"} { dict set driver [$net getName] $pin_id }
  incr pin_id
}
set inst_id 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set flags -
  if {[$master isBlock]} {
    set flags macro
  } elseif {[regexp {^(DFF|DHL|DLL|SDF|ICG|ASYNC)} [$master getName]]} {
    set flags sequential
  }
  puts $instances "$inst_id\t[$inst getName]\t[$master getName]\t0\t0\tR0\tPLACED\t$flags"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set dir [dict get {INPUT in OUTPUT out INOUT inout} [$iterm getIoType]]
    set net_id -1
    if {$net ne "NULL" && [dict exists $net_ids [$net getName]]} {
      set net_id [dict get $net_ids [$net getName]]
      if {$dir eq "out"} { dict set driver [$net getName] $pin_id }
    }
    puts $pins "$pin_id\t$inst_id\t[$inst getName]/[[$iterm getMTerm] getName]\t$dir\t$net_id"
    incr pin_id
  }
  incr inst_id
}
close $instances
close $pins

set nets [open $folder/nets.tsv w]
puts $nets "$header\nnet\tname\tdriver\tclock\tspecial"
set id 0
foreach net $net_list {
  set name [$net getName]
  set source [expr {[dict exists $driver $name] ? [dict get $driver $name] : -1}]
  puts $nets "$id\t$name\t$source\t0\t0"
  incr id
}
close $nets
puts "netlist-graph: $inst_id instances, $pin_id pins, [llength $net_list] nets"
