#!/bin/bash
# Equivalence of a layout netlist with the RTL
# Usage: tools/equivalence.sh NETLIST STAGES_DIR WORK_DIR THREADS [RTL_DIR], from the project root;
# the reference is written from RTL_DIR (default rtl), such as an earlier release's RTL
set -euo pipefail
netlist=$1
stages=$2
threads=$4
rtl_dir=${5:-rtl}

# eqcheck refuses paths through links and inputs in its own folder: work in the real folder, inputs one below
work=$(realpath -m "$3")
rm -rf "$work"
mkdir -p "$work/in"
cells_lib=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
sram_lib=$(realpath build/stabilizer/views/lib/sky130_sram_1kbyte_1rw1r_32x256_8_tt_025C_1v80.lib)
cp "$cells_lib" "$sram_lib" "$work/in/"
cp -r "$stages" "$work/in/stages"

# Write the reference from the RTL, package first, without the scan outputs that the layout drives
echo "equivalence: writing the reference"
sources=$(ls "$rtl_dir"/*_pkg.sv; ls "$rtl_dir"/*.sv | grep -v '_pkg\.sv$')
echo "equivalence: reference RTL from $rtl_dir"

gatesyn ref --top stabilizer --lib "$work/in/$(basename "$cells_lib")" --lib "$work/in/$(basename "$sram_lib")" \
    --remove-port scan_out --threads "$threads" --findings "$work/in/findings.txt" -o "$work/in/reference.v" $sources

# Copy the netlist with the scan outputs turned into inner wires
echo "equivalence: copying $netlist without its scan outputs"
sed -e '/^module stabilizer/,/);/ s/\bscan_out,\s*//; /^module stabilizer/,/);/ s/,\s*scan_out\b//' \
    -e 's/^\(\s*\)output \(\[7:0\] \)\?scan_out;/\1wire \2scan_out;/' "$netlist" > "$work/in/netlist.v"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/reference.v', 'in/reference.v.boxes']
  - ['in/netlist.v', 'in/reference.v.boxes']
verilog_design1_top: stabilizer
verilog_design2_top: stabilizer
liberty_files: ['in/$(basename "$cells_lib")', 'in/$(basename "$sram_lib")']
mode: replace
golden_x: free
coarse_cells: true
clock: [clk, reg_clk]
control_rule: off
constants: {scan_en: 0}
reset: {rst_n: 0, reg_rst_n: 0}
reset_cycles: 4
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
JOB

echo "equivalence: proving $netlist against the RTL"
cd "$work"
eqcheck --config job.yaml
