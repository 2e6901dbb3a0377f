set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc stop {message} {
  global check_title
  puts "FAIL $message"
  puts "$check_title: FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} { stop "$name is not set" }
  return [string trim $::env($name)]
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path]} { stop "$name: $path does not exist" }
  return $path
}
