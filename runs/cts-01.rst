cts-01: first clock tree and global route (not landed)
======================================================

A development run of clock-tree, repair and global-route stages on a copy of
the placed design. Its stage scripts are not yet in the repository, so this
record only keeps the figures for the next run.

A finer floorplan (soft blockages at the corridor mouths and channel
adjustments) brought the placement's global-route estimate from 363
overflows to 63. After the tree, setup and hold repair at both corners gave:

::

    wns max -0.250
    tns max -0.643
    worst slack min 0.044
    Hold buffers 29357 um2 of 1061019 um2 cell area (2.77%)

Global routing then had no overflow:

::

    Total          2860941        700157           24.47%             0 /  0 /  0

but with global-route parasitics the worst setup path fell to -2.9 ns
(TNS -174.5 ns) and the worst hold to -1.44 ns, so repair at global route had
not converged when the session ended. Detailed routing was not started.
