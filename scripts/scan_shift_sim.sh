#!/usr/bin/env bash
# ============================================================================
# scan_shift_sim.sh        Scan shift through every chain of the netlist
# ============================================================================
#
# Run from the project's root. SCAN_NETLIST and SCAN_ODB name other files
# than the final ones; SCAN_WORK keeps the simulation's files. SCAN_BREAK=N
# holds the scan input of the middle flop of chain N at 0 in the simulation,
# a broken chain that the check must report.
set -u -o pipefail

netlist=${SCAN_NETLIST:-build/ohp/7_eco.v}
odb=${SCAN_ODB:-build/ohp/7_eco.odb}
work=${SCAN_WORK:-build/ohp/scan_shift}
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM
models="tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv"

fail() {
    echo "FAIL  $*"
    exit 1
}

# ----------------------------------------------------------------------------
# Tools and files
# ----------------------------------------------------------------------------

for tool in openroad yosys iverilog vvp gzip; do
    command -v "$tool" >/dev/null 2>&1 || fail "missing tool $tool"
done
for file in "$netlist" "$odb" $models; do
    [ -r "$file" ] || fail "missing file $file"
done
rm -rf "$work"
mkdir -p "$work/lib"

# ----------------------------------------------------------------------------
# Chains in the database
# ----------------------------------------------------------------------------

# Each chain is followed from its scan_in port through buffers and inverters
# to the SI pin of the next scan flop, and on from that flop's output, until
# a scan_out port. Every scan flop must lie on exactly one chain.
cat > "$work/trace.tcl" <<'EOF'
read_db $::env(SCAN_TRACE_ODB)
set block [ord::get_db_block]
set out [open $::env(SCAN_TRACE_OUT) w]

proc is_scan_flop {master} { return [string match SDF* [$master getName]] }
proc is_repeater {master} { return [regexp {^(BUF|INV|HB)} [$master getName]] }

proc driver_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { incr count }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { incr count }
    }
    return $count
}

# SI pins and scan_out ports that a net reaches through repeaters, each with
# the number of inverters on the way. A net with other than one driver on
# the way counts as a place of its own, which breaks the chain.
proc reached {net inverted} {
    set found {}
    if {[driver_count $net] != 1} {
        return [list [list net "[$net getName] with [driver_count $net] drivers" $inverted]]
    }
    foreach bterm [$net getBTerms] {
        if {[string match {scan_out\[*} [$bterm getName]]} { lappend found [list port [$bterm getName] $inverted] }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $inst $inverted]
        } elseif {[is_repeater $master]} {
            set next [[$inst findITerm Y] getNet]
            set turn [string match INV* [$master getName]]
            if {$next ne "NULL"} { lappend found {*}[reached $next [expr {$inverted + $turn}]] }
        }
    }
    return $found
}

set on_chain [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        puts $out "error chain $chain: no port scan_in\[$chain\]"
        continue
    }
    set net [$port getNet]
    set inverted 0
    set length 0
    while {1} {
        set targets [reached $net 0]
        if {[llength $targets] != 1} {
            set places [lmap target $targets {
                expr {[lindex $target 0] eq "flop" ? [[lindex $target 1] getName] : [lindex $target 1]}
            }]
            puts $out "error chain $chain: after $length flops the chain reaches [llength $targets] places: $places"
            break
        }
        lassign [lindex $targets 0] kind target turns
        if {$kind eq "net"} {
            puts $out "error chain $chain: after $length flops the chain meets net $target"
            break
        }
        set inverted [expr {$inverted + $turns}]
        if {$kind eq "port"} {
            puts $out "chain $chain $length [expr {$inverted % 2}] $target"
            break
        }
        if {[dict exists $on_chain [$target getName]]} {
            puts $out "error chain $chain: [$target getName] is on a chain twice"
            break
        }
        dict set on_chain [$target getName] $chain
        puts $out "member $chain $length [$target getName]"
        incr length
        set output [$target findITerm QN]
        if {$output eq "NULL"} {
            set output [$target findITerm Q]
        } else {
            incr inverted
        }
        set net [$output getNet]
        if {$net eq "NULL"} {
            puts $out "error chain $chain: [$target getName] drives nothing"
            break
        }
    }
}

set flops 0
foreach inst [$block getInsts] {
    if {![is_scan_flop [$inst getMaster]]} continue
    incr flops
    if {![dict exists $on_chain [$inst getName]]} {
        puts $out "error flop [$inst getName] is on no chain"
    }
}
puts $out "flops $flops"
close $out
EOF

SCAN_TRACE_ODB=$odb SCAN_TRACE_OUT=$work/chains.txt \
    openroad -no_init -exit "$work/trace.tcl" > "$work/trace.log" 2>&1 \
    || fail "chain trace stopped, see $work/trace.log"
[ -s "$work/chains.txt" ] || fail "chain trace wrote nothing, see $work/trace.log"
if grep -q '^error' "$work/chains.txt"; then
    grep '^error' "$work/chains.txt" | head -20 | sed 's/^error/FAIL /'
    fail "chains in $odb are broken"
fi
chain_count=$(grep -c '^chain ' "$work/chains.txt")
[ "$chain_count" -eq 8 ] || fail "$chain_count chains traced, 8 expected"
while read -r word chain length parity port; do
    [ "$port" = "scan_out[$chain]" ] || fail "chain $chain ends at $port, not scan_out[$chain]"
    [ "$length" -gt 0 ] || fail "chain $chain holds no flop"
done < <(grep '^chain ' "$work/chains.txt")
flops=$(awk '$1 == "flops" {print $2}' "$work/chains.txt")
echo "INFO  $flops scan flops on 8 chains in $odb"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Yosys writes each cell's behaviour from its Liberty function. It leaves the
# clock gates out, so they get a latch model of their own here.
commands=""
for vt in LVT SLVT RVT; do
    for group in INVBUF_${vt}_SS_nldm_220122 SIMPLE_${vt}_SS_nldm_211120 \
                 AO_${vt}_SS_nldm_211120 OA_${vt}_SS_nldm_211120; do
        source_file=$lib_dir/asap7sc7p5t_$group.lib.gz
        [ -r "$source_file" ] || fail "missing file $source_file"
        gzip -dc "$source_file" > "$work/lib/$group.lib"
        commands+="read_liberty -ignore_miss_func $work/lib/$group.lib; "
    done
    source_file=$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    [ -r "$source_file" ] || fail "missing file $source_file"
    commands+="read_liberty -ignore_miss_func $source_file; "
done
yosys -q -l "$work/cells.log" -p "$commands write_verilog -noattr $work/cells.v" \
    > /dev/null 2>&1 || fail "Yosys could not write the cell models, see $work/cells.log"

for gate in $(grep -ho 'cell (ICG[^)]*)' "$lib_dir"/asap7sc7p5t_SEQ_*_SS_nldm_220123.lib \
              | sed 's/cell (\(.*\))/\1/' | sort -u); do
    cat >> "$work/cells.v" <<EOF

module $gate(GCLK, CLK, ENA, SE);
  output GCLK;
  input CLK, ENA, SE;
  reg enable;
  always @*
    if (!CLK) enable = ENA | SE;
  assign GCLK = CLK & enable;
endmodule
EOF
done

# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

# Each chain gets its own pseudo-random stream at scan_clk (10 ns) with
# scan_en and scan_mode high. A bit put in at cycle n must come out at cycle
# n + length, inverted when the chain has an odd number of inversions, and
# never unknown. Every bit passes every flop, so 256 bits a chain suffice.
longest=$(awk '$1 == "chain" && $3 > m {m = $3} END {print m}' "$work/chains.txt")
cycles=$((longest + 256))
{
    echo '`timescale 1ns/1ps'
    echo 'module scan_shift_tb;'
    echo '  reg scan_clk = 0;'
    echo '  reg [7:0] scan_in = 0;'
    echo '  wire [7:0] scan_out;'
    echo "  reg [$((cycles - 1)):0] sent [0:7];"
    echo '  integer length [0:7];'
    echo '  integer parity [0:7];'
    echo '  integer errors [0:7];'
    echo '  integer cycle, chain;'
    echo '  reg [15:0] lfsr [0:7];'
    echo '  ohp dut (.core_clk(1'"'"'b0), .hclk(1'"'"'b0), .scan_clk(scan_clk),'
    echo '           .core_rst_n(1'"'"'b1), .hresetn(1'"'"'b1),'
    echo '           .scan_en(1'"'"'b1), .scan_mode(1'"'"'b1),'
    echo '           .scan_in(scan_in), .scan_out(scan_out));'
    echo '  always #5 scan_clk = ~scan_clk;'
    if [ -n "${SCAN_BREAK:-}" ]; then
        break_length=$(awk -v c="$SCAN_BREAK" '$1 == "chain" && $2 == c {print $3}' "$work/chains.txt")
        [ -n "$break_length" ] || fail "SCAN_BREAK=$SCAN_BREAK names no chain"
        break_flop=$(awk -v c="$SCAN_BREAK" -v p=$((break_length / 2)) \
                     '$1 == "member" && $2 == c && $3 == p {print $4}' "$work/chains.txt" | sed 's/\\//g')
        [ -n "$break_flop" ] || fail "no middle flop on chain $SCAN_BREAK"
        echo "INFO  chain $SCAN_BREAK broken at $break_flop for the check's own test" >&2
        echo "  initial force dut.\\$break_flop .SI = 1'b0;"
    fi
    echo '  initial begin'
    while read -r word chain length parity port; do
        echo "    length[$chain] = $length; parity[$chain] = $parity;"
    done < <(grep '^chain ' "$work/chains.txt")
    echo '    for (chain = 0; chain < 8; chain = chain + 1) begin'
    echo '      errors[chain] = 0;'
    echo '      lfsr[chain] = 16'"'"'hACE1 + 16'"'"'h1F35 * chain;'
    echo '    end'
    echo "    for (cycle = 0; cycle < $cycles; cycle = cycle + 1) begin"
    echo '      @(negedge scan_clk);'
    echo '      for (chain = 0; chain < 8; chain = chain + 1) begin'
    echo '        if (cycle >= length[chain]) begin'
    echo '          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ parity[chain][0]))'
    echo '            errors[chain] = errors[chain] + 1;'
    echo '        end'
    echo '        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};'
    echo '        sent[chain][cycle] = lfsr[chain][0];'
    echo '        scan_in[chain] = lfsr[chain][0];'
    echo '      end'
    echo '    end'
    echo '    for (chain = 0; chain < 8; chain = chain + 1)'
    echo '      $display("chain %0d length %0d errors %0d of %0d", chain, length[chain], errors[chain],'
    echo "               $cycles - length[chain]);"
    echo '    $finish;'
    echo '  end'
    echo 'endmodule'
} > "$work/scan_shift_tb.v"

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
    "$work/scan_shift_tb.v" "$netlist" "$work/cells.v" $models \
    > "$work/compile.log" 2>&1 || fail "Icarus could not compile, see $work/compile.log"
vvp -n "$work/scan_shift.vvp" > "$work/sim.log" 2>&1 || fail "simulation stopped, see $work/sim.log"

failed=0
for chain in 0 1 2 3 4 5 6 7; do
    line=$(grep "^chain $chain length" "$work/sim.log") || fail "no result for chain $chain in $work/sim.log"
    errors=$(echo "$line" | awk '{print $6}')
    if [ "$errors" = "0" ]; then
        echo "PASS  $line"
    else
        echo "FAIL  $line"
        failed=$((failed + 1))
    fi
done
if [ "$failed" -gt 0 ]; then
    echo "scan_shift_sim: $failed of 8 chains broken"
    exit 1
fi
echo "scan_shift_sim: 8 chains shift, $flops flops"
