layout-1: first layout at two lanes
===================================

The two-lane netlist on the first outline (265.68 by 177.12 um) reached GDS in
four minutes at eight threads, with the flow reporting setup +55 ps and hold
+12.9 ps after routing, no router violations and no antenna violations.
Sign-off's timing groups on the extracted layout (``--only
slack,electrical,clocks,sdc,constrained,exceptions,parasitics,corners``):

::

  PASS  slack        42 of 42 items passed
  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 139 ports meet logic with no buffer or pad between: reg_ack, reg_addr[0], ...
  PASS  clocks       16 of 16 items passed
  PASS  sdc          23 of 23 items passed
  figures: setup_slack_ns=0.060727 hold_slack_ns=0.013063 timed_endpoints=62277

Ports that repair had not buffered met logic directly. The repair stage now puts
a buffer on every input and output port before it repairs the electrical rules,
and the next whole run passed ``electrical`` (layout-2).

Placement reached only 53% on this outline, which had been sized from the
three-lane netlist, so the outline was computed again from the two-lane netlist
(layout-2).
