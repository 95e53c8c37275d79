Run 004: lane pin access and top antennas
=========================================

Run 003 left one router violation at the top and 566 antenna nets. The lane's own wires joined
each south-edge pin on the first track and covered it on Metal2 from 0.32 um, so the abstract left
the top a 0.32 um stub, and a jog inside ``scan_out[1]`` of ``u_lane1`` and ``u_lane3`` came
0.175 um from the obstruction. The lane's pins are now 2.52 um long behind a 1.26 um band that its
wires keep out of. At the top, every switching port and both clock ports get a buffer, a diode
stands beside each lane input and each gate that a lane drives, and antennas are repaired again
after detailed routing.

Both changes together were run with ``make lane-final lane-views top-final`` and
``make check-flow-top`` (11 passed, 0 failed).

=========  ======================  ======================
level      run 003                 run 004
=========  ======================  ======================
lane       +0.580 ns, hold +0.080  +0.411 ns, hold +0.068
top        +0.214 ns, 1 violation  +0.266 ns, 0 violations
top cells  29,236                  31,686
=========  ======================  ======================

A check run of the top flow changes alone (``--only antenna,electrical,slack,routing``) left 10
antenna nets, two repair buffers over the capacitance limit and two SRAM input slews over their
limit. No sign-off run has been made on the run 004 layouts.
