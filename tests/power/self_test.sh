#!/usr/bin/env bash
# Damaged inputs that checks/power_breakdown.py and checks/gating_report.py must reject
set -u

signoff=$1
layout=$2
work=$3
limits=signoff/scu_900.limits.toml
mkdir -p "$work"
failures=0

# Runs the command after the first three arguments and wants its exit status and a line of its output
expect() {
    local name=$1 status=$2 text=$3
    shift 3
    "$@" > "$work/$name.log" 2>&1
    local got=$?
    if [ "$got" -ne "$status" ] || ! grep -q -F -- "$text" "$work/$name.log"; then
        echo "FAIL $name: exit $got, expected $status with '$text'"
        failures=$((failures + 1))
    else
        echo "PASS $name: exit $got with '$text'"
    fi
}

# Good inputs
python3 checks/power_breakdown.py "$signoff" --limits $limits --out "$work/good.txt" --json "$work/good.json" \
    > "$work/good.log" 2>&1 || { echo "FAIL the breakdown fails on sign-off's own folder"; exit 1; }
expect against_self 0 "PASS no class or macro is higher" \
    python3 checks/power_breakdown.py "$signoff" --limits $limits --out "$work/against_self.txt" \
    --against "$work/good.json"

# Table without its largest clock buffer
largest=$(awk -F'\t' '$1 ~ /^clkbuf_/ && $6 > best { best = $6; name = $1 } END { print name }' \
    "$signoff/power/instances.tsv")
grep -v -P "^\Q$largest\E\t" "$signoff/power/instances.tsv" > "$work/row_removed.tsv"
expect row_removed 1 "FAIL table and allowance against power_mw" \
    python3 checks/power_breakdown.py "$signoff" --instances "$work/row_removed.tsv" --limits $limits \
    --out "$work/row_removed.txt"
grep -q "FAIL clock tree and clock gates against clock_power_mw" "$work/row_removed.txt" \
    || { echo "FAIL row_removed: the clock class was not named"; failures=$((failures + 1)); }

# Table with a line cut short
sed '1000s/\t[^\t]*$//' "$signoff/power/instances.tsv" > "$work/short_line.tsv"
expect short_line 1 "line 1000 cannot be read" \
    python3 checks/power_breakdown.py "$signoff" --instances "$work/short_line.tsv" --limits $limits \
    --out "$work/short_line.txt"

# Reference with registers and one bank lowered by 0.01 mW, and other logic by 0.004 mW (inside the tolerance)
python3 - "$work/good.json" "$work/lowered.json" <<'EOF'
import json, sys
reference = json.load(open(sys.argv[1]))
reference["classes"]["registers"]["mw"] -= 0.01
reference["classes"]["other logic"]["mw"] -= 0.004
reference["macros"]["g_pair[1].u_bank_pair.g_bank[0].u_ram.u_macro"]["mw"] -= 0.01
json.dump(reference, open(sys.argv[2], "w"))
EOF
expect lowered 1 "FAIL higher than the reference or missing: registers, g_pair[1].u_bank_pair.g_bank[0].u_ram.u_macro" \
    python3 checks/power_breakdown.py "$signoff" --limits $limits --out "$work/lowered.txt" \
    --against "$work/lowered.json"

# Activity without the noise map's write clock
grep -v -F 'u_noise_map.u_macro.wclk' "$signoff/activity/activity.tcl" > "$work/no_wclk.tcl"
expect no_wclk 1 "no rate for u_noise_map.u_macro.wclk" \
    python3 checks/power_breakdown.py "$signoff" --limits $limits --out "$work/no_wclk.txt" \
    --activity "$work/no_wclk.tcl"

# Gating: activity without a gate's output, and a layout with one register taken off its clock
grep -v -F 'u_smooth.u_stage_gate.u_icg.GCLK' "$signoff/activity/activity.tcl" > "$work/no_gclk.tcl"
expect no_gclk 1 "no rate for u_smooth.u_stage_gate.u_icg.GCLK" \
    python3 checks/gating_report.py --def "$layout" --activity "$work/no_gclk.tcl" \
    --out "$work/no_gclk.txt" --json "$work/no_gclk.json"
sed 's/ ( u_axi_regs\.rdata_q\\\[0\\\]\$_DFF_P_ CLK )//' "$layout" > "$work/unclocked.def"
expect unclocked 1 "FAIL 1 registers on no traced tree, such as u_axi_regs.rdata_q[0]\$_DFF_P_" \
    python3 checks/gating_report.py --def "$work/unclocked.def" --activity "$signoff/activity/activity.tcl" \
    --out "$work/unclocked.txt" --json "$work/unclocked.json"
rm -f "$work/unclocked.def"

echo "$failures of the self-test's cases failed"
[ "$failures" -eq 0 ]
