# a slice's scan input back on its port net, as the RTL ties it: the segment ahead of the slice is cut off
set block [ord::get_db_block]
set pin [[$block findInst u_slice1] findITerm "scan_in\[2\]"]
$pin disconnect
$pin connect [[$block findBTerm "scan_in\[6\]"] getNet]
