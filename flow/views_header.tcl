# Headers of the released views

# Put the release header in place of the comment lines that a writer puts ahead of a view
# Those lines name the writing tool and its version, and the released views must come out byte for byte
# the same from the same routed database. Style hash gives '#' lines (LEF, SDC), style c one C comment (Liberty).
proc set_view_header {file style lines} {
  set channel [open $file]
  set body [split [read -nonewline $channel] \n]
  close $channel

  # Drop the writer's leading comments
  if {$style eq "hash"} {
    while {[llength $body] && [string match "#*" [lindex $body 0]]} {
      set body [lrange $body 1 end]
    }
    set header [lmap line $lines {string trimright "# $line"}]
  } else {
    while {[llength $body] && [regexp {^\s*/\*.*\*/\s*$} [lindex $body 0]]} {
      set body [lrange $body 1 end]
    }
    set header [list "/* [lindex $lines 0]"]
    foreach line [lrange $lines 1 end] {
      lappend header [string trimright "   $line"]
    }
    lappend header "*/"
  }

  set channel [open $file w]
  puts $channel [join [concat $header $body] \n]
  close $channel
}
