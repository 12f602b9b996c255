#!/usr/bin/env bash
# Cell models for netlist simulation

set -eu

work=$1
kit=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref
mkdir -p "$work"

# Delay every register and latch output by 100 ps
# The kit's models have no delays once the specify blocks are off, so a
# flop behind a clock buffer would see its neighbour's new value in the same
# edge. The delay makes each output change after every clock pin has seen it.
sed -E 's/^([[:space:]]*)buf \((Q|Q_N), (int_fwire_IQN?)\);/\1buf #(0.1) (\2, \3);/' \
  "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" > "$work/sg13g2_stdcell_delayed.v"
delayed=$(grep -c 'buf #(0.1)' "$work/sg13g2_stdcell_delayed.v" || true)
if [ "$delayed" -lt 20 ]; then
  echo "netlist_models: only $delayed register outputs found to delay in the kit's models"
  exit 1
fi

# Bond pads are layout only
cat > "$work/bondpad_70x70.v" <<'EOF'
module bondpad_70x70 (
  input wire pad
);
endmodule
EOF

# Take the level's memories from its design description
memories=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["macros"]))' "${DESIGN_JSON:-design.json}")

# List the models, with the run-time copies in place of the kit's own
cat > "$work/models.f" <<EOF
$kit/sg13g2_io/verilog/sg13g2_io.v
$work/sg13g2_stdcell_delayed.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$(for macro in $memories; do echo "$kit/sg13g2_sram/verilog/$macro.v"; done)
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$work/bondpad_70x70.v
EOF
echo "netlist_models: $delayed register outputs delayed, list in $work/models.f"
