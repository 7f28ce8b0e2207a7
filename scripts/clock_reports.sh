#!/bin/sh
# flow/clock_report.tcl at the slow, typical and fast corners, one session each:
# STAGE [SPEF_DIR]. With SPEF_DIR (sign-off's parasitics folder) each corner reads
# its extraction; without it, placement estimates. Prints each corner's report and
# exits 1 if any corner missed a target or failed to run.
stage=$1
spefs=${2:-}
build=${FLOW_BUILD:-build/iqc_engine}
status=0
for entry in slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C; do
  corner=${entry%%:*}
  rm -f $build/clock_${stage}_$corner.rpt
  if [ -n "$spefs" ]; then
    if [ ! -f "$spefs/${entry#*:}.spef" ]; then
      echo "clock_reports.sh: no SPEF $spefs/${entry#*:}.spef"; exit 1
    fi
    export CLOCK_SPEF=$spefs/${entry#*:}.spef
  fi
  CLOCK_STAGE=$stage CLOCK_CORNER=$corner openroad -exit -no_init flow/clock_report.tcl > $build/clock_${stage}_$corner.log 2>&1 || status=1
  if [ ! -f $build/clock_${stage}_$corner.rpt ]; then
    tail -3 $build/clock_${stage}_$corner.log; echo "clock_reports.sh: the $corner session wrote no report"; exit 1
  fi
  cat $build/clock_${stage}_$corner.rpt
  if grep -q '^Error' $build/clock_${stage}_$corner.log; then
    grep '^Error' $build/clock_${stage}_$corner.log; echo "clock_reports.sh: the $corner session stopped"; exit 1
  fi
done
exit $status
