# tclsh spef_case.tcl drop|clock SOURCE TARGET
# drop: the first net with a load loses its parasitics.
# clock: the net of the clk port gets 10,000 times its resistance and 100
# times its capacitance, which delays every register behind it.
lassign $argv kind source target
set input [open $source r]
set output [open $target w]

# Written parasitics may name nets through a name map.
set clock_names {clk}
set block {}
set done 0
while {[gets $input line] >= 0} {
  if {[regexp {^(\*\d+) clk$} $line -> index]} {
    lappend clock_names $index
  }
  if {[string match "*D_NET *" $line]} {
    set block [list $line]
    continue
  }
  if {[llength $block] == 0} {
    puts $output $line
    continue
  }
  lappend block $line
  if {$line ne "*END"} {
    continue
  }

  set name [lindex [lindex $block 0] 1]
  set pins [llength [lsearch -all -regexp $block {^\*[IP] }]]
  if {$kind eq "drop" && !$done && $pins >= 2} {
    set done 1
    puts "spef case: parasitics of $name left out"
  } elseif {$kind eq "clock" && $name in $clock_names} {
    set section ""
    foreach entry $block {
      if {[regexp {^\*(CONN|CAP|RES|END)} $entry -> section]} {
        puts $output $entry
        continue
      }
      set fields [split [string trim $entry]]
      if {$section eq "RES" && [llength $fields] == 4} {
        set entry [join [lreplace $fields 3 3 [expr {[lindex $fields 3] * 1e4}]]]
      } elseif {$section eq "CAP" && [llength $fields] >= 3} {
        set entry [join [lreplace $fields end end [expr {[lindex $fields end] * 100}]]]
      }
      puts $output $entry
    }
    set done 1
    puts "spef case: clock net $name slowed"
  } else {
    puts $output [join $block "\n"]
  }
  set block {}
}
close $input
close $output
if {!$done} {
  puts "spef case: no net changed in $source"
  exit 1
}
