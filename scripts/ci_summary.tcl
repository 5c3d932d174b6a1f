# runs make targets and closes with a count of passed and failed targets, so
# that CI reads one summary line. Targets joined by '+' run side by side, each
# with its output in build/ci/TARGET.log, which is printed when it ends.
set make [lindex $argv 0]
set groups [lrange $argv 1 end]
set passed 0
set failed 0
file mkdir build/ci

proc finished {channel target log} {
  global running passed failed
  puts -nonewline $log [read $channel]
  if {![eof $channel]} {
    return
  }
  close $log
  fconfigure $channel -blocking 1
  set status [catch {close $channel} message]
  puts "== $target"
  set log [open build/ci/$target.log r]
  puts -nonewline [read $log]
  close $log
  if {$status} {
    puts "FAIL $target: [lindex [split $message \n] end]"
    incr failed
  } else {
    puts "PASS $target"
    incr passed
  }
  incr running -1
}

foreach group $groups {
  set running 0
  foreach target [split $group +] {
    set log [open build/ci/$target.log w]
    set channel [open "|$make --no-print-directory $target 2>@1" r]
    fconfigure $channel -blocking 0
    fileevent $channel readable [list finished $channel $target $log]
    incr running
  }
  while {$running > 0} {
    vwait running
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
