Run 4: CI from a clean clone and the scan simulation
====================================================

``.ci/run`` ran on a clean clone of commit ``e488900`` with an empty home
folder in 5 minutes 48 seconds. The functional checks gave::

  PASS  design       14 of 14 items passed
  OPEN  bench        20 of 21 items passed
  OPEN  mutants      0 of 1 items passed
  SIGNOFF PARTIAL owyhee_rtr (not signed off): 1 passed; open: bench, mutants

The one failing bench run is ``spi_cases`` (a read in the first cycle after
``rst_n``), which is listed as open, and the mutant check cannot run while a
run fails. The flow through global placement passed its design checks, the
placed netlist was proved equivalent to the RTL, the early sign-off passed
every item it judges, and the floorplan check passed all 42 items.

The scan simulation then ran on the placed netlist of this build (25 s)::

  Flush of chain 0: 1193 of 1193 bits out in order
  ...
  Capture of group 2: 620 registers change, 0 on the falling edge unchecked
  SCAN PASS: 8 chains flushed, each group captured once and unloaded

Before the MISO register took the scan clock's rising edge in test modes
(commit ``e96f11f``), chain 4 of an earlier placement flushed only 602 of
1,206 bits, because that register launched on the falling edge and the
chain shifted one place short.

Chain 6, listed at 1,192 registers, reported 1,194 bits compared in its
flush, where every other chain reported its own length. The flush and the
unload of chain 6 still matched bit for bit, but the cause of the count has
not been looked into, so it stands as an open question on the scan bench.
The scan simulation has not been run on a routed netlist.
