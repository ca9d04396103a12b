# Cuts the view off inside the cell, where a file copied from a full disk ends.
/^    pin("cpl_ready") {$/q
