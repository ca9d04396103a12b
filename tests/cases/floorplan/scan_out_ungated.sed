# Turns the scan_en gate at the end of chain 3 into a buffer, so that the
# chain reaches its scan output without the gate.
s/^\( *- scan_out_gate_3 \)AND2x2_ASAP7_75t_R /\1BUFx2_ASAP7_75t_R /
