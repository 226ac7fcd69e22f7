014: both partitions, scan ports at sign-off
============================================

The first whole sign-off run of the front end failed ``structure`` and
``sdc`` on the scan ports, among other items::

  fail drivers: 4 nets with drivers that can fight not listed under [[allow]]
       what = "drivers": scan_out[0], scan_out[1], scan_out[2], scan_out[3]
  fail input_delay/func: scan_in[0], scan_in[1], scan_in[2] and 1 more: no
       [[timing.port]] gives input_ns (the SDC has [0, 0] ns ...)

The front end's RTL ties ``scan_out`` through a buffer from one ``TIELO``
cell. The stitch stage took the port off that net and removed tie cells
alone, so each buffer stayed and drove a net that still bore the port's
name, which the sign-off netlist wrote as a second driver of the port. The
stitch now removes every tie and buffer that drove the port alone, and
their nets with them.

The ``func`` constraints had lost their false paths from ``scan_in`` and to
``scan_out`` in this work, so that ``check_setup`` would find the scan
input of each chain's first flop timed. Sign-off then wanted port budgets
for the scan ports in that mode. With full false paths back, the sign-off
run of the stripe failed hold in ``shift`` mode instead, because the flow,
which reads the ``func`` file, no longer repaired hold from ``scan_in``::

  fail hold/shift/FF: -0.010545 ns (at least 0), scan_in[3] to
       u_readout.base[10]$_DFF_P_/SI; 2 of 7638 endpoints miss

The false paths are now for setup alone. Hold from ``scan_in`` and to
``scan_out`` stays timed in ``func`` mode, so the flow repairs it and no
endpoint is left unconstrained. A sign-off run of ``sdc``, ``constrained``
and ``exceptions`` on the stripe passed all three (20, 19 and 3 items), and
the flow's ``check_setup`` found nothing. The check was seen to fail on a
copy of the stripe's constraints without the output delay of
``upd_*_credit``::

  check_setup: There are 2 output ports missing set_output_delay.;
  ... unconstrained endpoints

The front end's unread inputs (``src_next_data[31]``, ``src_prev_data[31]``
and ``test_mode``) are the RTL's, by the data format and the missing clock
gates, and need an ``[[allow]]`` entry in the sign-off configuration.
