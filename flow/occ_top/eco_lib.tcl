# Procedures shared by the top's final ECO stages (final_eco.tcl,
# final_antenna.tcl, final_timing.tcl, final_mend.tcl). Kept out of
# flow/lib.tcl, which the floorplan stages hash, so that a change here
# restarts only the final ECO stages.

# Remove the wires of every signal net that a detailed router's DRC report
# names (a short or spacing miss that the last route left), so that the next
# detailed route routes them again. Supply nets stay; a report that is not
# there is an error, a net that is gone is skipped. Call inside an incremental
# global route.
proc occ::unroute_reported { report } {
  if { ![file readable $report] } {
    utl::error FLW 49 "unroute_reported: no DRC report $report"
  }
  set names {}
  set violations 0
  set file [open $report]
  while { [gets $file line] >= 0 } {
    if { [string match *violation\ type:* $line] } {
      incr violations
    }
    if { [regexp {^\s*srcs:(.*)$} $line -> sources] } {
      foreach source [regexp -all -inline {\S+} $sources] {
        if { [regexp {^net:(.+)$} $source -> name] } {
          lappend names [string map {\\ {}} $name]
        }
      }
    }
  }
  close $file
  set count 0
  foreach name [lsort -unique $names] {
    set net [[occ::block] findNet $name]
    if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
      puts "unroute_reported: $name"
      incr count
    }
  }
  puts "unroute_reported: $violations violations in [file tail $report], wires of $count nets removed"
}

# The DRC report that the detailed route of the stage that wrote a database
# left, named by the final ECO's and the rounds' conventions, or "" if none
proc occ::report_of_stage { reports_dir odb } {
  set stem [file rootname [file tail $odb]]
  foreach name [list $stem.drc.rpt ${stem}_drc.rpt] {
    if { [file exists $reports_dir/$name] } {
      return $reports_dir/$name
    }
  }
  return ""
}
