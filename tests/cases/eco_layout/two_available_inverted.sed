# Bad input of the ECO's layout proof: the gate that gives subchannel 0 two
# credits available becomes an AOI21 in place of an OAI21 (same pins), so
# the netlist no longer matches the synthesis of the patched RTL.
s/^\( *\)OAI21x1_ASAP7_75t_SL eco_two_available_0 /\1AOI21x1_ASAP7_75t_SL eco_two_available_0 /
