#!/usr/bin/env bash
# Equivalence of a gate netlist with the RTL: tools/equiv.sh key=value ..
# With golden=NETLIST the netlist is compared with that netlist instead,
# register by register from the first cycle (an ECO against its start); the
# RTL then only gives the black boxes' ports.
set -euo pipefail

declare -A option=([blackboxes]="" [hints]="" [remove_ports]="" [constants]="" [wall]=1800 [golden]=""
                   [control_rule]="")
for word in "$@"; do
  option[${word%%=*}]="${word#*=}"
done
for key in top netlist folder rtl libraries macros clocks; do
  if [[ -z "${option[$key]:-}" ]]; then
    echo "equiv.sh: $key=... is missing" >&2
    exit 4
  fi
done

# The checker refuses paths through links and inputs in its own folder, so
# it runs in the real folder with the inputs one level down.
mkdir -p "${option[folder]}"
folder=$(realpath "${option[folder]}")
rm -rf "$folder/in" "$folder/report.json" "$folder/equiv.log"
mkdir -p "$folder/in"

library_words=()
for library in ${option[libraries]} ${option[macros]}; do
  library_words+=(--lib "$library")
done

# Reference
reference_words=()
for box in ${option[blackboxes]}; do
  reference_words+=(--blackbox "$box")
done
for port in ${option[remove_ports]}; do
  reference_words+=(--remove-port "$port")
done
gatesyn ref --top "${option[top]}" "${library_words[@]}" "${reference_words[@]}" \
  --threads "${TOOL_THREADS:-4}" --findings "$folder/in/ref.findings" \
  -o "$folder/in/ref.v" ${option[rtl]}

# Findings other than names in use can call for dont_care, which is left to a
# person to decide
grep -v -E '^(wire|memory|module|file|box) ' "$folder/in/ref.findings" || true

# Netlist copy, without the ports that the reference lost
python3 - "${option[netlist]}" "$folder/in/net.v" ${option[remove_ports]} <<'EOF'
import re
import sys
source, target, *ports = sys.argv[1:]
text = open(source).read()
for port in ports:
    declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)%s\s*;" % re.escape(port), re.M)
    if not declaration.search(text):
        sys.exit("equiv.sh: %s has no output %s" % (source, port))
    text = declaration.sub(r"\1wire\2%s;" % port, text, count=1)
    text = re.sub(r"(module\s+\S+\s*\([^;]*?)\b%s\b\s*,?" % re.escape(port), r"\1", text, count=1)
    text = re.sub(r",\s*\)\s*;", ");", text, count=1)
open(target, "w").write(text)
EOF

hint_list=""
for hint in ${option[hints]}; do
  cp -r "$hint" "$folder/in/$(basename "$hint")"
  hint_list+="'in/$(basename "$hint")', "
done

liberty_list=""
for library in ${option[libraries]} ${option[macros]}; do
  liberty_list+="'$library', "
done

clock_list=""
for clock in ${option[clocks]}; do
  clock_list+="'$clock', "
done

constant_list=""
for constant in ${option[constants]}; do
  constant_list+="${constant%%:*}: ${constant#*:}, "
done

golden_file=in/ref.v
if [[ -n "${option[golden]}" ]]; then
  cp "${option[golden]}" "$folder/in/golden.v"
  golden_file=in/golden.v
fi

# Job
{
  echo "input_paths:"
  echo "  - ['$golden_file', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '${option[top]}'"
  echo "verilog_design2_top: '${option[top]}'"
  echo "liberty_files: [${liberty_list%, }]"
  if [[ -n "${option[golden]}" ]]; then
    echo "registers: paired"
    echo "mode: strict"
  else
    echo "mode: replace"
    echo "golden_x: free"
  fi
  echo "coarse_cells: true"
  echo "clock: [${clock_list%, }]"
  if [[ -n "$hint_list" ]]; then
    echo "hints: [${hint_list%, }]"
  fi
  if [[ -n "$constant_list" ]]; then
    echo "constants: {${constant_list%, }}"
  fi
  # control_rule=off: the design's own clock gates and reset synchronizers
  # have no partner in a reference, so their glitch rule is left out
  if [[ "${option[control_rule]}" == off ]]; then
    echo "control_rule: off"
  fi
  echo "threads: ${TOOL_THREADS:-4}"
  echo "budget_wall_s: ${option[wall]}"
  echo "report_json: report.json"
  echo "log_file: equiv.log"
} > "$folder/job.yaml"

# The checker's own exit code is passed on, so only 0 is a proof.
cd "$folder"
status=0
eqcheck --config job.yaml || status=$?
echo "equiv.sh: ${option[top]} exit $status (0 is a proof)"
exit $status
