#!/bin/sh
# ============================================================================
# eqcheck.sh : prove the placed netlist equal to the RTL
# ============================================================================
set -e

# eqcheck refuses paths through links and inputs in its own folder, so it
# runs in the real build folder with its inputs one folder below
work=$(realpath -m "$FLOW_DIR")/eqcheck
rm -rf "$work"
mkdir -p "$work/in"

lib_slow=$(sed -n 's/^LIB_SLOW *:= *//p' "$TECH_DIR/tech.mk")
macro_libs=$(sed -n 's/^MACRO_LIB *:= *//p' "$TECH_DIR/tech.mk")
lib_options="--lib $lib_slow"
lib_list="'$lib_slow'"
for lib in $macro_libs; do
    lib_options="$lib_options --lib $lib"
    lib_list="$lib_list, '$(realpath "$lib")'"
done

define_options=""
for define in $RTL_DEFINES; do
    define_options="$define_options -D $define"
done

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$DESIGN_TOP" $lib_options $define_options --remove-port scan_out \
    --findings "$work/in/findings.txt" -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1

# The placed database by default; PROOF_SET_ASIDE names cells that the
# netlist leaves out while nothing else reads them
PROOF_ODB=${PROOF_ODB:-$FLOW_DIR/placed.odb} PROOF_NETLIST="$work/in/placed.v" \
    laypnr -exit -no_init -threads "$THREADS" tools/proof_netlist.tcl > "$work/netlist.log" 2>&1 \
    || { tail -5 "$work/netlist.log"; exit 1; }

# Stages of the synthesis that guide the search, one set only, since a
# second set of middle netlists is left out
cp -r "${PROOF_HINTS:-$SYNTH_DIR/hints}" "$work/in/hints"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/placed.v', 'in/ref.v.boxes']
verilog_design1_top: '$DESIGN_TOP'
verilog_design2_top: '$DESIGN_TOP'
liberty_files: [$lib_list]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'hclk']
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, hresetn: 0}
reset_cycles: 4
hints: ['in/hints']
threads: $THREADS
budget_wall_s: 900
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

cd "$work"
eqcheck --config job.yaml
