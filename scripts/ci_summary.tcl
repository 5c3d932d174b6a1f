# runs each make target in turn and closes with a count of passed and failed
# targets, so that CI reads one summary line
set make [lindex $argv 0]
set targets [lrange $argv 1 end]
set passed 0
set failed 0

foreach target $targets {
  puts "== $target"
  if {[catch {exec -ignorestderr {*}$make --no-print-directory $target >@ stdout 2>@ stderr} message]} {
    puts "FAIL $target: [lindex [split $message \n] end]"
    incr failed
  } else {
    puts "PASS $target"
    incr passed
  }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
