#!/bin/sh
# ============================================================================
# equiv.sh  Equivalence check of a bpm netlist against the RTL
# ============================================================================
# equiv.sh NETLIST STAGES FOLDER "DROPPED PORTS" THREADS "LIBERTY" SOURCES..

set -e
netlist=$1
stages=$2
folder=$3
dropped=$4
threads=$5
libraries=$6
shift 6

# eqcheck refuses paths through links and inputs in its own folder, so it runs
# in the resolved folder with its inputs one level down
mkdir -p "$folder"
root=$(pwd)
work=$(realpath "$folder")
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# Reference
remove=""
for port in $dropped; do
  remove="$remove --remove-port $port"
done
lib_words=""
for lib in $libraries; do
  lib_words="$lib_words --lib $lib"
done
gatesyn ref --top bpm $lib_words $remove -o "$work/in/ref.v" --findings "$work/in/findings.txt" "$@"

# Netlist, with the rewired outputs turned into wires
python3 "$root/tools/drop_ports.py" "$netlist" "$work/in/net.v" $dropped
# Inferred clock gates as the load enables that they implement
python3 "$root/tools/ungate.py" "$work/in/net.v" "$work/in/net.v"

# Hints from synthesis
if [ -d "$stages" ]; then
  cp -r "$(realpath "$stages")" "$work/in/stages"
else
  mkdir -p "$work/in/stages"
fi

# Job
list=""
for lib in $libraries; do
  list="$list, '$lib'"
done
sed -e "s|@LIBERTY@|[${list#, }]|" -e "s|@THREADS@|$threads|" "$root/tools/equiv.job" > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml
