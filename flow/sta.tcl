# Setup and hold of a routed run in OpenSTA, on the files of flow/sta_netlist.py
set dir $::env(STA_DIR)

# Early paths take the first value of each SDF triple and late paths the last,
# data and clock paths alike, so a hold check sees the fastest data against the
# slowest capture clock. Setup and hold values take the last of their triple.
set_operating_conditions -analysis_type on_chip_variation

read_liberty $dir/cells.lib
read_verilog $dir/netlist.v
link_design top
read_sdf $dir/timing.sdf
read_sdc $::env(SDC)

puts "== setup check"
check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks
puts "== unconstrained"
check_setup -verbose -unconstrained_endpoints

puts "== min period"
report_clock_min_period

puts "== worst setup"
report_checks -path_delay max -group_path_count 1 -fields {fanout} -digits 3
puts "== worst hold"
report_checks -path_delay min -group_path_count 1 -fields {fanout} -digits 3

puts "== I/O registers"
set iologic [get_cells -quiet -filter "ref_name =~ IOLOGIC*" *]
if {[llength $iologic] > 0} {
  report_checks -path_delay min_max -to $iologic -format end -digits 3
  report_checks -path_delay min_max -from $iologic -format end -digits 3
}

# worst setup and hold slack of the paths from each input and to each output, "-" where none is timed
puts "== ports"
proc port_slack {side port delay} {
  set worst "-"
  foreach path_end [find_timing_paths $side $port -path_delay $delay] {
    set slack [get_property $path_end slack]
    if {$worst == "-" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst == "-"} {
    return $worst
  }
  return [format %.3f $worst]
}
foreach port [all_inputs] {
  puts "port [get_full_name $port] in [port_slack -from $port max] [port_slack -from $port min]"
}
foreach port [all_outputs] {
  puts "port [get_full_name $port] out [port_slack -to $port max] [port_slack -to $port min]"
}

report_checks -path_delay max -group_path_count 1 -format end -digits 3 > $dir/worst_setup.txt
report_checks -path_delay min -group_path_count 1 -format end -digits 3 > $dir/worst_hold.txt
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0 -format end -digits 3 > $dir/fail_setup.txt
report_checks -path_delay min -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0 -format end -digits 3 > $dir/fail_hold.txt
report_checks -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max 0 -format json > $dir/fail_setup.json
puts "== done"
