# design rules around each spliced net and antennas, on the spliced database
read_db $::env(ECO_CHECK_DB)
set_thread_count $::env(ECO_THREADS)
set work $::env(ECO_WORK)
file delete {*}[glob -nocomplain $work/check_drc_*.rpt]
set boxes [open $work/boxes.txt]
foreach line [split [read $boxes] "\n"] {
  if { [llength $line] != 5 } {
    continue
  }
  lassign $line index x1 y1 x2 y2
  drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $work/check_drc_$index.rpt
}
close $boxes
check_antennas -report_file $work/check_antennas.rpt
