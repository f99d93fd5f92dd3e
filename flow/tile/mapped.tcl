# Runs one of the tile's stage scripts as it stands, with its database,
# extraction, edit-list and report names replaced, so that a later stage
# repeats an earlier stage's step on another database while the earlier
# stage's script, and with it that stage's digest, stays unchanged.

proc run_mapped {script names} {
  set file [open $::env(ROOT)/$script]
  set text [read $file]
  close $file
  foreach {from to} $names {
    if {[string first $from $text] < 0} {
      error "$script no longer holds '$from'"
    }
  }
  uplevel #0 [string map $names $text]
}
