# each line to the log and to the open report
proc say {line} {
  puts $line
  puts $::report $line
}

proc check {passed message} {
  if {$passed} {
    say "pass: $message"
  } else {
    say "FAIL: $message"
    incr ::failures
  }
}
