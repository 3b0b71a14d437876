# ----------------------------------------------------------------------------
# drops_gate_shut.sed       Drop counters' gate enabled by the scan enable
# ----------------------------------------------------------------------------

/\\u_shot_sequencer\.u_drops_gate\.u_cell /{
N
s/\.GATE([^)]*),\(\n *\)\.SCE(\([^)]*\))/.GATE(\2),\1.SCE(\2)/
}
