#!/bin/sh
# ============================================================================
# scan_shift.sh
# Gate-level scan shift through every chain of one level
# ============================================================================
#
# Usage: scripts/scan_shift.sh lpm_port|lpm_top [NETLIST [PORT_NETLIST]]
# Without NETLIST the level's routed netlist is taken, or one written from
# its placed database when the level is not routed yet.

set -u

cd "$(dirname "$0")/.."

level=${1:-}
case "$level" in
    lpm_port) chains=8 ;;
    lpm_top)  chains=35 ;;
    *)
        echo "usage: scripts/scan_shift.sh lpm_port|lpm_top [NETLIST [PORT_NETLIST]]"
        exit 2
        ;;
esac

work=build/scan/$level
mkdir -p "$work"

fail() {
    echo "scan_shift $level: $*"
    echo "scan_shift $level: 0 passed, $chains failed"
    exit 1
}

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

# Routed netlist, else one written from the placed database
level_netlist() {
    name=$1
    if [ -f "build/$name/6_final.v" ]; then
        echo "build/$name/6_final.v"
        return 0
    fi
    if [ ! -f "build/$name/4_place.odb" ]; then
        return 1
    fi
    cat > "$work/write_$name.tcl" <<EOF
read_db build/$name/4_place.odb
write_verilog -remove_cells {TAPCELL_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R} $work/${name}_placed.v
EOF
    if ! openroad -exit -no_init -threads 1 "$work/write_$name.tcl" > "$work/write_$name.log" 2>&1; then
        return 1
    fi
    echo "$work/${name}_placed.v"
}

netlist=${2:-}
if [ -z "$netlist" ]; then
    netlist=$(level_netlist "$level") || fail "no netlist or placed database for $level"
fi
[ -f "$netlist" ] || fail "missing netlist $netlist"
netlists=$netlist

if [ "$level" = lpm_top ]; then
    port_netlist=${3:-}
    if [ -z "$port_netlist" ]; then
        port_netlist=$(level_netlist lpm_port) || fail "no netlist or placed database for lpm_port"
    fi
    [ -f "$port_netlist" ] || fail "missing netlist $port_netlist"
    netlists="$netlist $port_netlist"
fi
echo "scan_shift $level: netlists $netlists"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit's models are RVT only, so each Vt flavour gets a renamed copy.
# Flop outputs get 10 ps of delay, so that no leaf of the zero-delay clock
# tree, however deep, can take its neighbour's new value on the same edge.
# Timing checks and their gates are dropped, with the delayed inputs they
# drive, which cuts the run time by about a third.
kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -d "$kit" ] || fail "no cell models at $kit"
models=$work/cells
mkdir -p "$models"
for vt in R L SL; do
    for file in "$kit"/asap7sc7p5t_*_RVT_TT_*.v; do
        sed -e "s/_ASAP7_75t_R\\b/_ASAP7_75t_$vt/g" \
            -e 's/^\(\s*\)buf (\(QN*\), \(int_fwire_IQN*\));/\1buf #0.01 (\2, \3);/' \
            -e '/^\s*\/\/ Timing$/,/^\s*endspecify/d' \
            -e 's/delayed_//g' \
            "$file" > "$models/${vt}_$(basename "$file")"
    done
done

# ----------------------------------------------------------------------------
# Chains traced in the netlist
# ----------------------------------------------------------------------------

# Each chain is followed from scan_in[k] through SI and QN, buffers and
# inverters, and through the partition's own chains, to scan_out[k].
# Every SDFH inverts from SI to QN.
# shellcheck disable=SC2086
python3 - "$level" "$chains" $netlists > "$work/chains.txt" <<'EOF' || fail "chain trace failed"
import re
import sys

level, chain_count, files = sys.argv[1], int(sys.argv[2]), sys.argv[3:]


def net_name(text):
    text = text.strip()
    return text[1:].strip() if text.startswith("\\") else text


# Ports and instances of every module in a structural netlist
def read_modules(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    for name, body in re.findall(r"^module\s+(\S+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        ports = {}
        instances = {}
        for statement in body.split(";"):
            statement = statement.strip()
            declaration = re.match(r"(input|output|inout|wire)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declaration:
                if declaration.group(1) != "wire":
                    width = int(declaration.group(3)) + 1 if declaration.group(2) else 1
                    for port in declaration.group(5).split(","):
                        ports[net_name(port)] = width
                continue
            instance = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if not instance:
                continue
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)", instance.group(3)):
                expression = expression.strip()
                if expression.startswith("{"):
                    pins[pin] = [net_name(bit) for bit in expression[1:-1].split(",")]
                else:
                    pins[pin] = [net_name(expression)] if expression else []
            instances[net_name(instance.group(2))] = (instance.group(1), pins)
        modules[name] = {"ports": ports, "instances": instances}
    return modules


modules = {}
for path in files:
    modules.update(read_modules(path))


# Nets of a bus pin, bit 0 first
def pin_bits(master, pins, pin):
    bits = pins.get(pin, [])
    width = modules[master]["ports"][pin] if master in modules else 1
    if len(bits) == 1 and width > 1:
        return ["%s[%d]" % (bits[0], k) for k in range(width)]
    return list(reversed(bits))


class Level:
    def __init__(self, name, block_chains):
        self.name = name
        self.instances = modules[name]["instances"]
        self.block_chains = block_chains
        self.chained = set()
        self.loads = {}
        for instance, (master, pins) in self.instances.items():
            if master in modules:
                for k, net in enumerate(pin_bits(master, pins, "scan_in")):
                    self.loads.setdefault(net, []).append(("block", instance, k))
                continue
            for pin in ("A", "SI"):
                if pins.get(pin):
                    self.loads.setdefault(pins[pin][0], []).append((master, instance, pin))

    # Scan inputs, partition chains and scan outputs behind buffers and
    # inverters, each with its inversion
    def next_items(self, net):
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            current, parity = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                found.append(("port", current, parity))
            for master, instance, pin in self.loads.get(current, []):
                if master == "block":
                    found.append(("block", (instance, pin), parity))
                elif master.startswith("SDF") and pin == "SI":
                    found.append(("flop", instance, parity))
                elif pin == "A" and re.match(r"(BUF|HB|CKBUF)", master):
                    pending.append((self.instances[instance][1]["Y"][0], parity))
                elif pin == "A" and re.match(r"(INV|CKINV)", master):
                    pending.append((self.instances[instance][1]["Y"][0], parity ^ 1))
        return found

    # Length, inversion and end port of chain k, or an error
    def trace(self, index):
        net = "scan_in[%d]" % index
        length = 0
        invert = 0
        visited = set()
        while True:
            items = self.next_items(net)
            steps = [item for item in items if item[0] != "port"]
            ports = [item for item in items if item[0] == "port"]
            if not steps and len(ports) == 1:
                return (length, invert ^ ports[0][2], ports[0][1]), None
            if len(steps) != 1 or ports:
                return None, "%d scan inputs and %d ports after %d flops" % (len(steps), len(ports), length)
            kind, target, parity = steps[0]
            if target in visited:
                return None, "loop after %d flops" % length
            visited.add(target)
            if kind == "flop":
                length += 1
                invert ^= parity ^ 1
                self.chained.add(target)
                net = self.instances[target][1]["QN"][0]
            else:
                instance, bit = target
                master, pins = self.instances[instance]
                block_length, block_invert, out_bit = self.block_chains.get(bit, (None, None, None))
                if block_length is None:
                    return None, "%s chain %d is broken" % (instance, bit)
                length += block_length
                invert ^= parity ^ block_invert
                net = pin_bits(master, pins, "scan_out")[out_bit]

    def trace_all(self, count):
        results = {}
        for index in range(count):
            result, error = self.trace(index)
            if result is not None and result[2] != "scan_out[%d]" % index:
                result, error = None, "ends on %s" % result[2]
            results[index] = (result, error)
        return results

    def flops(self):
        return sum(1 for master, pins in self.instances.values() if master.startswith("SDF"))


for name in ("lpm_port", level):
    if name not in modules:
        sys.exit("module %s not found" % name)

port = Level("lpm_port", {})
port_results = port.trace_all(8)
port_chains = {}
for index, (result, error) in port_results.items():
    if result is not None:
        port_chains[index] = (result[0], result[1], int(result[2][len("scan_out["):-1]))

if level == "lpm_port":
    results, own, total = port_results, port, port.flops()
else:
    own = Level("lpm_top", port_chains)
    results = own.trace_all(chain_count)
    blocks = sum(1 for master, pins in own.instances.values() if master == "lpm_port")
    total = own.flops() + blocks * port.flops()
    print("block_flops %d %d" % (port.flops(), len(port.chained)))

print("flops %d %d" % (total, own.flops()))
print("own_chained %d" % len(own.chained))
for index in range(chain_count):
    result, error = results[index]
    if result is None:
        print("chain %d error %s" % (index, error))
    else:
        print("chain %d length %d invert %d" % (index, result[0], result[1]))
EOF

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

command -v iverilog > /dev/null 2>&1 || fail "iverilog not found"

bound=$(awk '$1 == "chain" && $3 == "length" && $4 > max {max = $4} END {print max + 0}' "$work/chains.txt")
[ "$bound" -gt 0 ] || bound=2048

define=
[ "$level" = lpm_top ] && define=-DLPM_TOP

# shellcheck disable=SC2086
if ! iverilog -g2012 $define -s lpm_scan_tb -o "$work/scan.vvp" \
        tb/lpm_scan_tb.v $netlists sim/fakeregfile_64x64.v sim/fakeregfile_128x64.v \
        "$models"/*.v > "$work/build.log" 2>&1; then
    grep -v -i 'warning\|sorry' "$work/build.log" | head -20
    fail "simulation build failed"
fi

start=$(date +%s)
vvp -n "$work/scan.vvp" "+bound=$bound" > "$work/run.log" 2>&1
end=$(date +%s)
grep -q '^SCAN done' "$work/run.log" || { tail -20 "$work/run.log"; fail "simulation did not finish"; }
echo "scan_shift $level: $(grep '^SCAN done' "$work/run.log" | cut -d' ' -f3-) in $((end - start)) s"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

awk -v level="$level" -v chains="$chains" '
    FNR == NR && $1 == "flops"       { total = $2; own = $3; next }
    FNR == NR && $1 == "own_chained" { own_chained = $2; next }
    FNR == NR && $1 == "block_flops" { block_flops = $2; block_chained = $3; next }
    FNR == NR && $1 == "chain" {
        if ($3 == "length") { traced[$2] = $4; polarity[$2] = $6 }
        else { error[$2] = $0; sub(/^chain [0-9]+ error /, "", error[$2]) }
        next
    }
    $1 == "SCAN" && $2 == "chain" {
        chain = $3
        seen[chain] = 1
        if ($4 != "length") { simulated[chain] = substr($0, index($0, $4)); next }
        length_[chain] = $5; invert[chain] = $7; misses[chain] = $9; unknown[chain] = $11; first[chain] = $13
    }
    END {
        passed = 0; failed = 0; sum = 0
        for (chain = 0; chain < chains; chain++) {
            simulation = ""
            if (!(chain in seen))
                simulation = "no simulation result"
            else if (chain in simulated)
                simulation = "simulation: " simulated[chain]
            else if (misses[chain] > 0)
                simulation = sprintf("%d bits wrong (%d unknown), first at cycle %d",
                                     misses[chain], unknown[chain], first[chain])
            else if (chain in error)
                simulation = sprintf("simulation: length %d invert %d", length_[chain], invert[chain])
            else if (length_[chain] != traced[chain] || invert[chain] != polarity[chain])
                simulation = sprintf("simulated length %d invert %d, netlist %d invert %d",
                                     length_[chain], invert[chain], traced[chain], polarity[chain])
            detail = (chain in error) ? "netlist trace: " error[chain] "; " simulation : simulation
            if (detail == "") {
                passed++
                sum += traced[chain]
                printf "PASS chain %d: %d flops, %s\n", chain, traced[chain], invert[chain] ? "inverted" : "true"
            } else {
                failed++
                printf "FAIL chain %d: %s\n", chain, detail
            }
        }
        if (level == "lpm_top" && block_chained != block_flops) {
            failed++
            printf "FAIL lpm_port chains cover %d of %d scan flops\n", block_chained, block_flops
        }
        if (own_chained != own) {
            failed++
            printf "FAIL %s chains cover %d of its own %d scan flops\n", level, own_chained, own
        } else if (failed == 0 && sum != total) {
            failed++
            printf "FAIL chains hold %d flops, the netlist %d\n", sum, total
        } else if (failed == 0) {
            printf "all %d scan flops lie on the chains\n", total
        }
        printf "scan_shift %s: %d passed, %d failed\n", level, passed, failed
        exit failed > 0
    }
' "$work/chains.txt" "$work/run.log"
