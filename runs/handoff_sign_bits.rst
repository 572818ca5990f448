Late residual sign bits in the timing views
===========================================

The first read-back of the hand-off views (``make handoff_check`` on the A0 of 306d509) failed at
every corner on 49 outputs. Bits 9 to 15 of each 16-bit residual lane copy its sign, and
synthesis drives them with buffers whose input is the port net of the lane's lower bit. The
routing ECO stage gave a port buffer only to a port whose net met something other than a buffer,
so that port net kept the copies as loads. The timing views then timed each copy at the largest
load of the other port (184 fF):

.. code-block:: text

   res_tdata[89] clock-to-output at SS: 854.8 ps in the Liberty, 464.7 ps by sign-off

The port-buffer pass in ``flow/route_eco.tcl`` now also buffers an output whose net feeds any
other cell, and the driver keeps those loads. The routing ECO stage, the final stage and the B0
ECO were run again (build of 05:00): the stage added 131 port buffers, detailed routing ended
with no violation, and the ECO again changed 199 cells with the same three clock drivers resized.
Sign-off's timing checks of the new A0 (``--only slack,electrical,clocks``) passed.

=================================  ====================  ====================
figure                             before                after
=================================  ====================  ====================
sign-bit outputs over tolerance    49 at each corner     0
output arcs, Liberty - sign-off    up to +390.2 ps (SS)  -13.7 to +5.2 ps (SS)
setup slack, SS (sign-off)         +23.6 ps              +23.6 ps
hold slack (sign-off)              +7.7 ps              +6.8 ps
standard cells, routed A0          86,651                86,659
cells changed by the B0 ECO        199 (0.23%)           199 (0.23%)
=================================  ====================  ====================
