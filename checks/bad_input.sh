#!/usr/bin/env bash
# Bad inputs for the project's own checks
set -euo pipefail

kind=$1
out=$2
mkdir -p "$(dirname "$out")"

case $kind in

  # Raise every resistance of the line_clk root net a thousandfold
  slow-line-clock)
    spef=$3
    echo "bad_input: $out from $spef with the line_clk root net's resistance raised 1000 times"
    index=$(awk '$2 == "line_clk" && $1 ~ /^\*[0-9]+$/ {print $1; exit}' "$spef")
    [ -n "$index" ] || { echo "bad_input: no line_clk in the name map of $spef"; exit 1; }
    awk -v net="$index" '
      /^\*D_NET / { inside = ($2 == net) }
      /^\*RES/ { resistances = inside; print; next }
      /^\*(CAP|CONN|END)/ { resistances = 0 }
      resistances && NF == 4 { $4 = $4 * 1000; changed++ }
      { print }
      END { if (!changed) exit 1 }' "$spef" > "$out.new"
    mv "$out.new" "$out"
    ;;

  # Load the chip net behind the rx_data[0] pad with about 10 pF
  heavy-chip-net)
    spef=$3
    echo "bad_input: $out from $spef with every capacitance of rx_data_in[0] raised 10000 times"
    index=$(awk '$2 == "rx_data_in[0]" && $1 ~ /^\*[0-9]+$/ {print $1; exit}' "$spef")
    [ -n "$index" ] || { echo "bad_input: no rx_data_in[0] in the name map of $spef"; exit 1; }
    awk -v net="$index" '
      /^\*D_NET / { inside = ($2 == net); if (inside) $3 = $3 * 10000 }
      /^\*CAP/ { capacitances = inside; print; next }
      /^\*(RES|CONN|END)/ { capacitances = 0 }
      capacitances && NF >= 3 { $NF = $NF * 10000; changed++ }
      { print }
      END { if (!changed) exit 1 }' "$spef" > "$out.new"
    mv "$out.new" "$out"
    ;;

  # Add a clock-path slew limit to the core's functional constraints
  clock-slew-sdc)
    echo "bad_input: $out/ holds the SDCs with set_max_transition -clock_path added"
    mkdir -p "$out"
    cp constraints/*.sdc "$out/"
    printf '\n# Clock-path slew\nset_max_transition -clock_path \\\n  0.5 [all_clocks]\n' >> "$out/serval_core.func.sdc"
    ;;

  # Report a workload of 2 W from the core's sign-off run
  heavy-power)
    echo "bad_input: $out reports a 2000 mW workload"
    printf '{"verdict": "PARTIAL", "figures": {"power_mw": 2000.0}, "checks": {"power": {"status": "pass"}}}\n' > "$out"
    ;;

  # Draw a Metal2 bar of 0.2 x 0.5 um beside a Metal3 square of 0.5 x 0.5 um
  small-metal)
    echo "bad_input: $out holds a Metal2 shape of 0.1 um2, under the 0.144 um2 minimum"
    cat > "$out.py" <<'SCRIPT'
import os
import pya
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("small_metal")
top.shapes(layout.layer(10, 0)).insert(pya.DBox(0.0, 0.0, 0.2, 0.5))
top.shapes(layout.layer(30, 0)).insert(pya.DBox(1.0, 0.0, 1.5, 0.5))
top.shapes(layout.layer(50, 0)).insert(pya.DBox(2.0, 0.0, 2.5, 0.5))
top.shapes(layout.layer(67, 0)).insert(pya.DBox(3.0, 0.0, 3.5, 0.5))
layout.write(os.environ["OUT_GDS"])
SCRIPT
    OUT_GDS=$out klayout -zz -r "$out.py"
    rm -f "$out.py"
    ;;

  *)
    echo "bad_input: unknown kind $kind"
    exit 1
    ;;
esac
