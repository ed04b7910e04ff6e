# ============================================================================
# views_check_shift.tcl: scan port arcs of func and shift models
# ============================================================================

# Pin groups of a model whose names start with scan_, each with its table
# templates written out in place, since the writer numbers templates anew in
# every file.
proc scan_pins {path} {
  set file [open $path]
  set lines [split [read $file] \n]
  close $file

  set templates {}
  set name ""
  foreach line $lines {
    if {[regexp {^\s*lu_table_template\((\S+)\)\s*\{} $line -> name]} {
      set body {}
    } elseif {$name ne "" && [regexp {^\s*\}} $line]} {
      dict set templates $name [join $body]
      set name ""
    } elseif {$name ne ""} {
      lappend body [string trim $line]
    }
  }

  set pins {}
  set name ""
  foreach line $lines {
    if {[regexp {^    pin\("(scan_[^"]+)"\) \{$} $line -> name]} {
      set body {}
    } elseif {$name ne "" && $line eq "    \}"} {
      dict set pins $name [join $body \n]
      set name ""
    } elseif {$name ne ""} {
      if {[regexp {\((template_\d+)\)} $line -> template]} {
        if {![dict exists $templates $template]} {
          error "$path: $name uses $template, which the file does not define"
        }
        set line [string map [list $template [dict get $templates $template]] $line]
      }
      lappend body $line
    }
  }
  return $pins
}

set faults {}
set lines {}
foreach corner {ss ff} {
  set func  [scan_pins $::env(VIEWS)/taranto_dsa_$corner.lib]
  set shift [scan_pins $::env(VIEW_WORK)/taranto_dsa_shift_$corner.lib]
  if {[lsort [dict keys $func]] ne [lsort [dict keys $shift]]} {
    lappend faults "$corner: the models have different scan pins"
  }
  set equal 0
  set arcs 0
  dict for {pin text} $func {
    incr arcs [regexp -all {timing\(\)} $text]
    if {[dict exists $shift $pin] && [dict get $shift $pin] eq $text} {
      incr equal
    } else {
      lappend faults "$corner: $pin differs between the func and shift models"
    }
  }
  if {![dict size $func]} {
    lappend faults "$corner: no scan pins found"
  }
  lappend lines [format "%-4s scan_pins %d, equal %d, arcs %d" $corner [dict size $func] $equal $arcs]
}

set report [open $::env(VIEW_REPORT) w]
puts $report [join $lines \n]
foreach fault $faults {
  puts $report "fault     $fault"
}
puts $report "result    [expr {[llength $faults] ? {FAIL} : {PASS}}]"
close $report

if {[llength $faults]} {
  error "shift arcs: [join [lrange $faults 0 4] {; }]"
}
