#!/usr/bin/env bash
# Scan flush against broken chains
#
# Usage: tests/scan_flush_bad.sh NETLIST [CHAIN]
# Writes two copies of NETLIST with one fault each in chain CHAIN (3 unless
# given) and expects SCAN FLUSH FAIL from both:
#   skip  the SCD pin of the middle flop is reconnected to the Q net two flops
#         upstream, so the chain still runs from scan_in to scan_out but one
#         flop drops out of it. The trace must reject it.
#   hold  the SCE pin of the middle flop is tied low, so the flop takes its
#         functional input during shift. The trace passes and the simulation
#         must report the chain.
# Choose a chain that passes on the unmodified netlist.
set -euo pipefail

[ $# -ge 1 ] || { echo "usage: tests/scan_flush_bad.sh NETLIST [CHAIN]"; exit 2; }
netlist=$(realpath -s -m "$1")
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
chain=${2:-3}
work=build/scan/bad
mkdir -p "$work"
failures=0

# Write the netlist from a database
case "$netlist" in
    *.odb)
        echo "scan_flush_bad: writing a netlist from $netlist"
        SCAN_DB="$netlist" SCAN_NETLIST="$work/original.v" \
            openroad -no_init -no_splash -exit tests/scan/write_netlist.tcl > "$work/write.log" 2>&1
        netlist=$work/original.v
        ;;
esac
[ -f "$netlist" ] || { echo "scan_flush_bad: missing netlist $netlist"; exit 1; }

# Find the chain order
echo "scan_flush_bad: tracing $netlist"
python3 tests/scan/trace_chains.py "$netlist" --plusargs "$work/chains.args" --order "$work/chains.order" \
    > "$work/trace.log"
tail -1 "$work/trace.log"

# Write both faulty copies
python3 - "$netlist" "$work/chains.order" "$chain" "$work" <<'PY'
import re
import sys

netlist, order, chain, work = sys.argv[1], sys.argv[2], int(sys.argv[3]), sys.argv[4]
text = open(netlist).read()
flops = [line.split(None, 2)[2].strip() for line in open(order) if int(line.split()[0]) == chain]
if len(flops) < 5:
    sys.exit(f"scan_flush_bad: chain {chain} has {len(flops)} flops")
middle = len(flops) // 2


def statement(name):
    """Span of the instance statement of one flop."""
    found = re.search(r"(?m)^\s*\S+\s+(?:\\" + re.escape(name) + r" |" + re.escape(name) + r"\b)\s*\(", text)
    if not found:
        sys.exit(f"scan_flush_bad: instance {name} not found")
    return found.start(), text.index(";", found.end()) + 1


def pin(span, name):
    found = re.search(r"\.%s\(((?:\\\S+ )|[^()]*?)\s*\)" % name, text[span[0]:span[1]])
    if not found:
        sys.exit(f"scan_flush_bad: no pin {name}")
    return found


def rewrite(name, pin_name, value, path):
    span = statement(name)
    found = pin(span, pin_name)
    body = text[span[0]:span[1]]
    body = body[:found.start()] + f".{pin_name}({value})" + body[found.end():]
    open(path, "w").write(text[:span[0]] + body + text[span[1]:])
    print(f"scan_flush_bad: {path}: {pin_name} of {name} now on {value.strip()}")


upstream = pin(statement(flops[middle - 2]), "Q").group(1)
rewrite(flops[middle], "SCD", upstream, f"{work}/skip.v")
rewrite(flops[middle], "SCE", "1'b0", f"{work}/hold.v")
PY

# Link skipped: the trace must fail
echo "scan_flush_bad: running scripts/scan_flush.sh on the skipped link"
SCAN_WORK=$work/skip scripts/scan_flush.sh "$work/skip.v" > "$work/skip.log" 2>&1 || true
grep '^trace_chains: .* no chain\|^scan_flush: the chains\|^SCAN FLUSH' "$work/skip.log" || true
if grep -q '^SCAN FLUSH FAIL' "$work/skip.log" && grep -q '^trace_chains: .*scan flops are in no chain' "$work/skip.log"; then
    echo "scan_flush_bad: skipped link ... ok, the trace rejected it"
else
    echo "scan_flush_bad: skipped link ... FAIL, not rejected by the trace"
    failures=$((failures + 1))
fi

# Flop out of shift: the simulation must fail on that chain
echo "scan_flush_bad: running scripts/scan_flush.sh with SCE tied low (a few minutes)"
SCAN_WORK=$work/hold scripts/scan_flush.sh "$work/hold.v" > "$work/hold.log" 2>&1 || true
grep "^trace_chains: .* scan flops in\|^scan_flush: chain $chain \|^SCAN FLUSH" "$work/hold.log" || true
if grep -q '^SCAN FLUSH FAIL' "$work/hold.log" && grep -q "^scan_flush: chain $chain delay .* FAIL" "$work/hold.log"; then
    echo "scan_flush_bad: SCE tied low ... ok, chain $chain failed in simulation"
else
    echo "scan_flush_bad: SCE tied low ... FAIL, chain $chain not reported"
    failures=$((failures + 1))
fi

if [ "$failures" -ne 0 ]; then
    echo "scan_flush_bad: FAIL"
    exit 1
fi
echo "scan_flush_bad: PASS, both faults were caught"
