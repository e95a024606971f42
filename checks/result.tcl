# verdict lines of the own checks; a check exits non-zero once one has failed
set failed 0

# each result names the files that were read, where the check sets read_note
set read_note ""
proc result {rule ok detail} {
  if {$::read_note ne ""} {
    append detail "; read $::read_note"
  }
  if {$ok} {
    puts "PASS $rule: $detail"
  } else {
    puts "FAIL $rule: $detail"
    set ::failed 1
  }
}
