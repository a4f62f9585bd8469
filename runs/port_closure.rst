Port skew and port buffers (L22)
================================

W5 and WB4 failed two items of the sign-off command that the layouts before L17 had passed: the
port registers of ``core_clk`` at SS spread 50.7 ps from the mean clock arrival, against 47.15 ps
(5% of the period), and one input, ``host_ev_data[133]``, met an AO32 gate with no buffer. Layout
L22 is the A0 of commit 17e97b4, which changes only the flow's clock-tree and global-route
procedures and settings; B5 is the ECO of the same script as B4 on it.

Causes
------

Port skew. The sign-off command's timing of W5 (``timing/func/SS/sta.tsv`` of that run) gives
each register's clock arrival and the paths that start or end at a port. Read from it:

- The command counts 2,212 port registers of ``core_clk`` in the func mode, the flow's balancing
  2,183. The difference is the scan chains' ends: each chain's first register has a setup check at
  its SI pin from ``scan_in`` in the func mode too, and its last register drives ``scan_out``. The
  flow left the scan ports out of its list.
- All six registers over the bar were such chain ends (``u_enc_acc.y_data[232]`` from
  ``scan_in[7]`` at +50.7 ps, ``y_data[101]`` to ``scan_out[6]`` at +50.4 ps, and four more in
  ``u_enc_acc`` between +47.3 and +48.6 ps). The 2,187 registers on functional ports stayed within
  -16.4 and +28.1 ps, against the flow's own estimate of -15.2 to +25.7 ps after the clock-tree
  stage.

Port buffer. The clock-tree stage's first setup repair, after ``buffer_ports``, takes out buffers
that it finds on critical paths (it logged 6,176 in L21), and it took the buffer of
``host_ev_data[133]``. The later stages do not add one back.

Changes (commit 17e97b4)
------------------------

- ``port_registers`` in ``flow/procs.tcl`` takes every port except the clocks, the raw resets,
  ``scan_en`` and ``test_mode``, so the scan inputs and outputs count as they do at sign-off.
- A late register may be lifted two levels of its tree (``port_lift_levels``), at most three
  registers onto one net (``port_lift_per_net``) and 24 lifts in one call (``port_lift_limit``);
  the cap on one net keeps the fault of L17, where one net took 188 sinks.
- Every port buffer gets ``set_dont_touch`` right after ``buffer_ports`` in the clock-tree stage,
  and again when the global-route stage opens the database.

L22 reached GDS in 6.4 minutes from an empty build at 8 threads. In that run no register had to be
lifted: the tree of L22 put the port registers (now 2,210) between -15.0 and +16.4 ps at SS after
global routing, in the flow's estimate. Why this tree came out better balanced than L21's was not
traced; the placement after the first repair differs, since that repair now keeps the port buffers.

Quick sign-off q22
------------------

``signoff run signoff/ece.toml -j 4 --only slack,clocks,electrical --out build/signoff/q22`` on
L22, before the pending rows were removed:

::

    FAIL  electrical   13 of 14 items passed, 814 s
            fail pending/port_buffers: nothing fails under the pending row
            ece:electrical:port_buffers: remove the row
    PASS  slack        45 of 45 items passed, 816 s

The clocks group had not ended after 20 minutes, with two of its timing sessions still running,
and the run was stopped so that the whole runs could start; its verdict on port skew is that of W6
(record ``release_pass``): 14.1 ps at SS, 0 of 2,212 port registers over. From the run's func/SS timing, read as above, the port registers lay between -12.8 and
+14.1 ps of the mean. Worst slacks in that run: setup +13.8 ps at SS (func), hold +12.2 ps at FF.
