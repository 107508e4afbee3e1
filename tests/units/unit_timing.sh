#!/bin/sh
# Quick synthesis of one arithmetic unit with Yosys and ABC on the ASAP7 slow
# corner (SS, 0.63 V, 100 C), then buffering and timing in OpenROAD. Reports
# cells and the worst path into each register stage.
#
# usage: tests/units/unit_timing.sh TOP [RVT|LVT]
set -eu

top=${1:?top module}
vt=${2:-RVT}
root=$(cd "$(dirname "$0")/../.." && pwd)
work=$root/build/arith/timing/$top-$vt
library=$root/build/arith/lib/$vt
platform=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM
mkdir -p "$work" "$library"
rm -f "$work/netlist.v" "$work/cells.txt" "$work/timing.log"

case $vt in
  RVT) tag=R ;;
  LVT) tag=L ;;
  *) echo "unknown threshold $vt" >&2; exit 1 ;;
esac

# uncompressed copies of the slow-corner libraries, outside the checkout
for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
  [ -s "$library/$group.lib" ] || zcat "$platform/asap7sc7p5t_$group.lib.gz" > "$library/$group.lib"
done
[ -s "$library/SEQ.lib" ] || cp "$platform/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$library/SEQ.lib"
combinational=""
for file in "$library"/*_SS_nldm_*.lib; do
  combinational="$combinational -liberty $file"
done

cat > "$work/synth.ys" <<EOF
read_slang --top $top $root/rtl/arith/*.sv
synth -top $top -flatten -noabc -run :fine
techmap -map +/techmap.v -map +/choices/kogge-stone.v
synth -top $top -noabc -run fine:
dfflibmap -liberty $library/SEQ.lib -dont_use *ASRHQN* -dont_use *DFFL*
read_liberty -lib $library/SEQ.lib
rename -wire t:DFF*
abc -D ${ABC_DELAY:-600} -script +strash;&get,-n;&st;&dch;&nf,{D};&put;buffer,-p,-c,-N,8;topo;upsize,-c,{D};dnsize,-c,{D};stime,-p $combinational -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
hilomap -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
opt_clean -purge
tee -o $work/cells.txt stat $combinational -liberty $library/SEQ.lib
write_verilog -noattr $work/netlist.v
EOF
TMPDIR=/tmp yosys -q -l "$work/yosys.log" -s "$work/synth.ys" > /dev/null

# ABC leaves register outputs and ports unbuffered, so the netlist gets
# OpenROAD's pre-placement gain buffering before timing.
lef=$FLOW_HOME/platforms/asap7/lef
cat > "$work/timing.tcl" <<EOF
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
foreach file [glob $library/*.lib] {
  read_liberty \$file
}
read_verilog $work/netlist.v
link_design $top
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_input_delay 80 -clock clk [get_ports {vop sop rnd a b c}]
set_driving_cell -lib_cell DFFHQNx1_ASAP7_75t_$tag -pin QN [get_ports {vop sop rnd a b c}]
set_load 2 [all_outputs]
set_max_fanout 12 [current_design]
initialize_floorplan -utilization 40 -aspect_ratio 1 -core_space 2 -site asap7sc7p5t
puts "before buffering: wns [sta::format_time [sta::worst_slack_cmd max] 1]"
repair_design -pre_placement
puts "buffers: [llength [get_cells -filter "ref_name =~ BUF*"]]"

# registers by stage, from their names
array set stage_pins {}
foreach register [get_cells -filter "ref_name =~ DFF*"] {
  set name [get_full_name \$register]
  set stage other
  foreach pattern {_q1 _q2 _q3 final_ result} {
    if {[string first \$pattern \$name] >= 0} {
      set stage \$pattern
      break
    }
  }
  lappend stage_pins(\$stage) [get_pins -of_objects \$register -filter "name == D"]
}
foreach stage [lsort [array names stage_pins]] {
  puts "stage \$stage: [llength \$stage_pins(\$stage)] registers"
  report_checks -path_delay max -to \$stage_pins(\$stage) -format end -digits 1
}
set final [get_cells -quiet final_*]
if {[llength \$final] > 0} {
  puts "from the final-stage convert registers"
  report_checks -path_delay max -from \$final -to [get_pins -of_objects [get_cells result*] -filter "name == D"] -format end -digits 1
}
report_checks -path_delay max -digits 1 -fields {fanout}
report_tns
report_wns
EOF
openroad -no_splash -exit "$work/timing.tcl" > "$work/timing.log" 2>&1
if ! grep -q "^wns" "$work/timing.log"; then
  echo "timing run failed, see $work/timing.log" >&2
  exit 1
fi
grep -E "Chip area|cells$" "$work/cells.txt" | head -3
grep -E "^stage|^from|^before|^buffers|slack|^tns|^wns" "$work/timing.log"
