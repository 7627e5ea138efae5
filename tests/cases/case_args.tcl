# Test case arguments

# Read the key=value arguments of a case, and stop with its usage when a key is missing
proc case_options {name usage keys} {
  set options {}
  foreach arg $::env(CASE_ARGS) {
    lassign [split $arg =] key value
    dict set options $key $value
  }
  foreach key $keys {
    if {![dict exists $options $key]} {
      puts "$name: usage: $usage"
      exit 1
    }
  }
  return $options
}
