# design rules and antennas on the spliced database
# The whole die is checked at once: one check a spliced net took 1.6 s each, 35 minutes for
# 1,239 nets, and the whole die takes about 4 minutes.
read_db $::env(ECO_CHECK_DB)
set_thread_count $::env(ECO_THREADS)
set work $::env(ECO_WORK)
file delete $work/check_drc.rpt $work/check_antennas.rpt
drt::check_drc -output_file $work/check_drc.rpt
check_antennas -report_file $work/check_antennas.rpt
