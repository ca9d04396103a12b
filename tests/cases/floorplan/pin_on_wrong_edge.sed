# Moves req_valid from the west edge to the south edge, 50 um from the corner.
/^ *- req_valid + NET /,/;$/ s/+ \(PLACED\|FIXED\) ( -\{0,1\}[0-9]* -\{0,1\}[0-9]* )/+ \1 ( 50000 120 )/
