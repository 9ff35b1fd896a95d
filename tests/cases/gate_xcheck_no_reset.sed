# deliberate test bug: the core reset port is cut from its input buffer, so
# the buffer reads an unknown value and scripts/gate_xcheck.sh must fail
s/\.A(rst_n)/.A(1'bx)/
