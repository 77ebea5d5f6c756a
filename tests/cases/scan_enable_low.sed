# one flop in the middle of a chain loses its scan enable, so it takes its functional input while the chain shifts
/^ SDFH[^ ]* \\u_clear\.armed\$_DFF_P_ /,/;/ s/\.SE([^)]*)/.SE(1'b0)/
