#!/usr/bin/env tclsh
# usage: memory_set.tcl PLATFORM_DIR OUT_DIR
#
# The release withdraws the 256x128 shape, so the set holds every kit memory
# but that one. The kit ships one typical Liberty view per memory. A copy of it
# stands at every corner, renamed so that a timer can load two corners at once,
# and the constraints derate it by 10%.

if {[llength $argv] != 2} {
  puts stderr "usage: memory_set.tcl PLATFORM_DIR OUT_DIR"
  exit 2
}
lassign $argv platform_dir out_dir

set withdrawn {256x128}
set corners {slow typical fast}

# kit memories
set lef_files [lsort [glob -nocomplain -directory $platform_dir/lef fakeram*.lef]]
if {[llength $lef_files] == 0} {
  puts stderr "memory_set: no memory LEF under $platform_dir/lef"
  exit 1
}

set names {}
foreach lef $lef_files {
  set name [file rootname [file tail $lef]]
  set shape [lindex [split $name _] end]
  if {$shape in $withdrawn} {
    puts "memory_set: $name left out, shape $shape is withdrawn"
    continue
  }
  set lib $platform_dir/lib/NLDM/$name.lib
  if {![file exists $lib]} {
    puts "memory_set: $name left out, no Liberty view"
    continue
  }
  set model {}
  foreach extension {v sv} {
    if {[file exists $platform_dir/verilog/$name.$extension]} {
      set model $platform_dir/verilog/$name.$extension
      break
    }
  }
  lappend names $name
  set views($name,lef) [file normalize $lef]
  set views($name,lib) [file normalize $lib]
  set views($name,model) $model
}

# written set
file mkdir $out_dir

set channel [open $out_dir/memory_set.txt w]
foreach name $names {
  puts $channel $name
}
close $channel

set channel [open $out_dir/lef.list w]
foreach name $names {
  puts $channel $views($name,lef)
}
close $channel

file mkdir $out_dir/lib
foreach name $names {
  set channel [open $views($name,lib) r]
  set content [read $channel]
  close $channel
  foreach corner $corners {
    set path [file join $out_dir lib ${name}_$corner.lib]
    set channel [open $path w]
    puts -nonewline $channel [regsub {library\s*\(\s*([^)\s]+)\s*\)} $content "library(\\1_$corner)"]
    close $channel
    set views($name,lib,$corner) $path
  }
}

foreach corner $corners {
  set channel [open $out_dir/lib_$corner.list w]
  foreach name $names {
    puts $channel $views($name,lib,$corner)
  }
  close $channel
}

# make include for the flow
set channel [open $out_dir/memory_set.mk w]
puts $channel "MEMORY_SET := $names"
foreach name $names {
  puts $channel "MEMORY_LEF_$name := $views($name,lef)"
  foreach corner $corners {
    puts $channel "MEMORY_LIB_${name}_$corner := $views($name,lib,$corner)"
  }
  puts $channel "MEMORY_MODEL_$name := $views($name,model)"
}
close $channel

puts "memory_set: [llength $names] memories written to $out_dir"
