#!/bin/sh
# One session of flow/correlate.tcl for make correlation: DIR NAME [SPEF].
# NAME is the parasitics (extracted, estimated, placement, spefs), or merged,
# which reads SPEF as extracted parasitics. Writes DIR/NAME.txt and DIR/NAME.log.
set -e
dir=$1
name=$2
spef=${3:-}
parasitics=$name
if [ "$name" = merged ]; then parasitics=extracted; fi
if [ "$parasitics" = extracted ] && [ ! -f "$spef" ]; then
  echo "correlate.sh: $name needs a SPEF, and '$spef' is not a file"; exit 1
fi
if ! env CORRELATE_PARASITICS=$parasitics CORRELATE_LIB=platform CORRELATE_ENDPOINTS=$dir/endpoints.txt \
    CORRELATE_OUT=$dir/$name.txt CORRELATE_SPEF=$spef openroad -exit -no_init flow/correlate.tcl > $dir/$name.log 2>&1; then
  tail -5 $dir/$name.log; echo "correlate.sh: the $name session failed"; exit 1
fi
if grep -q '^Error' $dir/$name.log; then
  grep '^Error' $dir/$name.log; echo "correlate.sh: the $name session printed an error"; exit 1
fi
if [ "$name" != spefs ]; then
  sed -n 2,3p $dir/$name.txt | sed "s/^/$name: /"
fi
