# Rows of a metal-only change's binding file, each a list of function, cell, cell type, pin, old
# net and new net, for the stage's patch, final and report scripts. Comment lines and the header
# are skipped; a row of any other shape stops the script.
proc read_binding {path} {
  set rows {}
  set file [open $path]
  while {[gets $file line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#" || [string match function,* $line]} {
      continue
    }
    set fields [split $line ,]
    if {[llength $fields] != 6} {
      close $file
      error "binding $path: line not understood: $line"
    }
    lappend rows $fields
  }
  close $file
  return $rows
}
