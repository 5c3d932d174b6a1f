#!/usr/bin/env tclsh
# usage: memory_check.tcl FILE...
#
# Fails on any mention of a withdrawn memory shape. RTL, netlists, LEF and the
# set lists are text. A GDS holds cell and reference names as plain ASCII, so
# a byte search finds them too.

set withdrawn {256x128}

if {[llength $argv] == 0} {
  puts stderr "memory_check: no files given"
  exit 2
}

set failures 0
set checked 0
foreach path $argv {
  if {![file isfile $path]} {
    puts stderr "memory_check: $path: no such file"
    incr failures
    continue
  }
  set channel [open $path rb]
  set content [read $channel]
  close $channel
  incr checked

  foreach shape $withdrawn {
    set start 0
    set hits 0
    while {[set index [string first $shape $content $start]] >= 0} {
      incr hits
      if {$hits == 1} {
        if {[string match *.gds* $path]} {
          puts "memory_check: $path: withdrawn shape $shape at byte $index"
        } else {
          set line [expr {[regexp -all "\n" [string range $content 0 $index]] + 1}]
          puts "memory_check: $path:$line: withdrawn shape $shape"
        }
      }
      set start [expr {$index + 1}]
    }
    if {$hits > 0} {
      incr failures
    }
  }
}

if {$failures > 0} {
  puts "memory_check: FAIL ($failures of [llength $argv] files)"
  exit 1
}
puts "memory_check: PASS ($checked files)"
