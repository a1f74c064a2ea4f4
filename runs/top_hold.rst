Top hold repair on fab_clk
==========================

The first tree at the top (commit 48e81c9) left hold failing at every corner after its
repair stopped on the buffer limit::

   [INFO RSZ-0046] Found 5810 endpoints with hold violations.
   [WARNING RSZ-0508] Max buffer count reached: hold repair stopped after inserting 8093 buffers
   u_clip_fifo.g_entry[2].word[6]$_DFF_P_/SI (SDFHx1_ASAP7_75t_L)  207.07  147.16  -59.92 (VIOLATED)

Cause
-----

``fab_clk`` carries 75 ps of hold uncertainty, which the specification's limits fix. Every
register-to-register path of the fabric domain, the scan chain's links included, is a flop's
clock-to-output (about 30 ps at FF) into the next flop, so each needs about 60 ps of added
delay. There are about 1,200 flops on ``fab_clk`` and as many inputs on their scan chain.
The flow kept the kit's delay cells (HB1xp67 to HB4xp67) out with the other half-drive
cells, so repair strung plain buffers of about 10 ps each.

Fix
---

Hold repair at the top may now use the four HB cells, and up to 40% of the cells as hold
buffers; every other step still keeps them out. The partition, whose hold needs are small,
is unchanged.

=========================  ==============  ==============
figure (after the tree)    before          after
=========================  ==============  ==============
hold, worst corner         -59.9 ps        +10.0 ps
failing hold ends          5,810           0
hold buffers added         8,093           6,435
top cells after the tree   44,304          42,589
=========================  ==============  ==============

The run with the delay cells still had the channel overflow of ``top_channel.rst``.
