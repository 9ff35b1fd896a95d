# deliberate test bug: every cell pin on the core reset port is cut from it
# and reads an unknown value, so scripts/gate_xcheck.sh must fail
s/\.\([A-Z][A-Za-z0-9]*\)(rst_n)/.\1(1'bx)/g
