# Speed grade of the build

# GRADE is empty for the standard grade (1470) and 1600 for the fast one.
set ::grade 1470
if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
  set ::grade $::env(GRADE)
}
if {$::grade ni {1470 1600}} {
  error "grade: unknown speed grade $::grade"
}

# A setting by grade, from a list of grade and value pairs
proc by_grade {values} {
  if {![dict exists $values $::grade]} {
    error "grade: no value for grade $::grade in {$values}"
  }
  dict get $values $::grade
}
