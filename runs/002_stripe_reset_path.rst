002: stripe, reset path through the partition
=============================================

The stripe's first synthesis missed the clock by 456 ps at five outputs, all
from the input ``rst``. The worst path was the input delay of 663 ps, the
port (15 ps) and one NOR2 (28 ps), arriving at 706 ps at ``upd_fg_credit``,
which was required by 250 ps.

The RTL masks ``upd_fg_credit``, ``upd_bg_credit``, ``rd_valid``,
``edge_w_out_valid`` and ``edge_e_out_valid`` with ``rst`` directly
(``assign upd_fg_credit = upd_credit[0] & ~rst``), so a path runs from the
top's reset flop through the stripe and back to the top in one cycle. The
interface rule that every partition port is flop to flop does not hold for
these outputs, and the partition budget of 663 ps at both ends leaves no
time for it.

The stripe's ``rst`` now arrives 150 ps after the clock, which leaves
100 ps for the mask within the outputs' 250 ps. The top must then drive
``rst`` from a flop near the stripe's pin. A mask by a registered copy of
the reset, one cycle earlier, would restore the rule; that is a change of
the RTL and is left open.

==================  ===========  ===========
Figure              Before       After
==================  ===========  ===========
synthesis WNS       -456.0 ps    +31.6 ps
synthesis TNS       -2280.0 ps   0
==================  ===========  ===========
