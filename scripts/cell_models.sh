#!/bin/bash
# Kit cell models for gate-level simulation: scripts/cell_models.sh OUTPUT

# The kit ships RVT models only, so the LVT and SLVT names are made from
# them. Flop and latch outputs get 10 ps, because clock buffers and gates
# have none and a flop behind a longer clock path would otherwise take the
# new value of its neighbour in the same time step.
models=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
[ -d "$models" ] || { echo "no kit cell models under '$models'"; exit 1; }
for flavour in L R SL; do
  cat "$models"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_RVT_TT_201020.v "$models"/asap7sc7p5t_SEQ_RVT_TT_220101.v "$models/empty.v" |
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" -e 's/^(\s*)buf \((QN?), (int_fwire_IQN?)\);/\1buf #0.01 (\2, \3);/'
done > "$1" || exit 1
[ "$(grep -c 'buf #0.01' "$1")" -ge 60 ] || { echo "flop outputs in the kit models not recognised"; exit 1; }
