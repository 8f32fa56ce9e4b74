#!/bin/sh
# usage: equiv.sh DIR TOP NETLIST STAGES
# environment: EQUIV_SOURCES, EQUIV_LIBERTY, EQUIV_REMOVE (ports), EQUIV_CONSTANTS (name:value), EQUIV_CLOCKS,
# EQUIV_BUDGET_S, THREADS
# Proves NETLIST equal to the RTL with eqcheck. The checker refuses paths through symbolic links and inputs in
# its own folder, so it runs in the real folder with its inputs in in/.
set -eu
dir=$(realpath -m "$1")
top=$2
netlist=$3
stages=$4
rm -rf "$dir"
mkdir -p "$dir/in"

# reference from the RTL, without the ports that scan rewires
remove=""
for port in $EQUIV_REMOVE; do
  remove="$remove --remove-port $port"
done
libs=""
for file in $EQUIV_LIBERTY; do
  libs="$libs --lib $file"
done
gatesyn ref --top "$top" $libs $remove --findings "$dir/in/findings.txt" -o "$dir/in/ref.v" $EQUIV_SOURCES \
  > "$dir/ref.log" 2>&1 || { cat "$dir/ref.log"; exit 1; }

# candidate without those ports and without the tap cells, which have no function
scripts/remove_ports.tcl "$netlist" "$dir/in/with_taps.v" $EQUIV_REMOVE
sed '/^ *TAPCELL_ASAP7_75t_[A-Z]* [^ ]* ();$/d' "$dir/in/with_taps.v" > "$dir/in/net.v"
rm "$dir/in/with_taps.v"
cp -r "$stages" "$dir/in/stages"

# job
{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  printf "liberty_files: ["
  separator=""
  for file in $EQUIV_LIBERTY; do
    printf "%s'%s'" "$separator" "$file"
    separator=", "
  done
  echo "]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  printf "clock: ["
  separator=""
  for clock in $EQUIV_CLOCKS; do
    printf "%s'%s'" "$separator" "$clock"
    separator=", "
  done
  echo "]"
  printf "constants: {"
  separator=""
  for pair in $EQUIV_CONSTANTS; do
    printf "%s%s: %s" "$separator" "${pair%%:*}" "${pair#*:}"
    separator=", "
  done
  echo "}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: $EQUIV_BUDGET_S"
  echo "threads: $THREADS"
  echo "report_json: 'report.json'"
  echo "log_file: 'eqcheck.log'"
} > "$dir/job.yaml"

# only exit 0 is a proof
cd "$dir"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -20 run.log
if [ "$status" -ne 0 ]; then
  echo "equiv: $top not proved (exit $status), see $dir/run.log" >&2
  exit 1
fi
echo "equiv: $top proved equal to the RTL"
