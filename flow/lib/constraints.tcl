# The 1.1 GHz grade (GRADE=1100) reads constraints of its own, which set the core period and then read those of
# the 1.0 GHz grade.
proc constraints_file {block mode} {
  set suffix ""
  if {[info exists ::env(GRADE)] && $::env(GRADE) ne ""} {
    set suffix _$::env(GRADE)
  }
  return constraints/${block}_$mode$suffix.sdc
}

# the lines of a constraints file, with each file that it reads from constraints/ in place of its source line
proc constraints_lines {path} {
  set file [open $path]
  set text [read $file]
  close $file
  set lines {}
  foreach line [split $text \n] {
    if {[regexp {^source (constraints/\S+)$} $line -> included]} {
      lappend lines {*}[constraints_lines $included]
    } else {
      lappend lines $line
    }
  }
  return $lines
}
