#!/bin/sh
# ===========================================================================
# equiv.sh: eqcheck proof of a netlist against the RTL reference
# ===========================================================================
set -eu

top=$1
synth_dir=$2
netlist=$3
work=$4
threads=$5
clocks=$6
constants=${7:-}
scan_ports=${8:-}
blackbox=${9:-}
box_inputs=${10:-}

kit=$PDK_ROOT/ihp-sg13g2/libs.ref
cells=$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$kit/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib

# eqcheck refuses paths through a link and inputs in its working folder, so it
# runs in the real folder with its inputs one level below.
mkdir -p "$work"
work=$(cd "$work" && pwd -P)
rm -rf "$work/in"
mkdir -p "$work/in"
cp "$synth_dir/ref.v" "$synth_dir/ref.v.boxes" "$work/in/"
cp -R "$synth_dir/stages" "$work/in/stages"
cp "$netlist" "$work/in/netlist.v"

# Stitched scan outputs are not in the RTL. They leave a reference written
# anew from the same sources, and become plain wires in the netlist's copy.
if [ -n "$scan_ports" ]; then
    options="--top $top --lib $cells --lib $sram"
    for port in $scan_ports; do
        options="$options --remove-port $port"
    done
    if [ -n "$blackbox" ]; then
        options="$options --blackbox $blackbox"
    fi
    gatesyn ref $options -o "$work/in/ref.v" $(cat "$synth_dir/files.f")

    ${PYTHON:-python3} - "$work/in/netlist.v" "$blackbox" "$box_inputs" $scan_ports <<'PYTHON'
import re
import sys

netlist, box, box_inputs, *ports = sys.argv[1:]
text = open(netlist).read()
for port in ports:
    header = re.search(r'module\s+\S+\s*\((.*?)\);', text, re.S)
    names = [name.strip() for name in header.group(1).split(',')]
    kept = ', '.join(name for name in names if name != port)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    text = re.sub(r'\boutput(\s+(?:\[[^\]]*\]\s*)?)' + re.escape(port) + r'\s*;',
                  r'wire\1' + port + ';', text, count=1)

# Scan inputs of a black box take the chain in the netlist and a constant 0
# in the RTL. They are tied to 0 in the copy, which holds only where the
# block's own proof shows them unread with scan_en at 0.
for pin in box_inputs.split():
    def tie(instance):
        def zeros(connection):
            width = connection.group(1).count(',') + 1 if '{' in connection.group(1) else 1
            return '.%s({%s})' % (pin, ', '.join(["1'b0"] * width))
        return re.sub(r'\.' + re.escape(pin) + r'\s*\(([^()]*)\)', zeros, instance.group(0))
    text, count = re.subn(r'^\s*' + re.escape(box) + r'\s+\S+\s*\(.*?\);', tie, text,
                          flags=re.S | re.M)
    if count == 0:
        sys.exit('equiv.sh: no instance of %s to tie %s on' % (box, pin))
open(netlist, 'w').write(text)
PYTHON
fi

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: ['$cells', '$sram']
mode: replace
golden_x: free
coarse_cells: true
clock: [$clocks]
hints: ['in/stages']
threads: $threads
budget_wall_s: 3600
report_json: 'report.json'
log_file: 'eqcheck.log'
JOB

if [ -n "$constants" ]; then
    echo "constants: {$constants}" >> "$work/job.yaml"
fi
case $clocks in
    *,*) echo "control_rule: off" >> "$work/job.yaml" ;;
esac

cd "$work"
eqcheck --config job.yaml
