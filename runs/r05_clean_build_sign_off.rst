Clean build and whole sign-off of both levels
=============================================

Both levels were built from an empty folder at commit 8458eed (``make backend-rfi_band backend-moraine``,
4 threads, about 15 minutes) and signed off, the partition first.

The partition passes every check::

    SIGNOFF PASS rfi_band: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

The top passes 29 checks and fails one::

    FAIL  gatesim      22 of 24 items passed, 468 s
        fail synth/test=config: fails from seed1, seed2, seed3, ones: BENCH FAIL: forwarded byte 0 is 0x00, expected 0x01
        fail final/test=config: (the same)
    SIGNOFF FAIL moraine (not signed off): 29 passed; failed: gatesim

.. list-table::
   :header-rows: 1

   * - Figure
     - rfi_band
     - moraine
   * - Setup slack (ns)
     - +0.232
     - +0.538
   * - Hold slack (ns)
     - +0.074
     - +0.068
   * - Clock latency, skew (ns)
     - 2.18, 0.098
     - 2.83, 0.095
   * - Power on the workload (mW, typical)
     - 32.4
     - 155.3 (132.6 in macros)
   * - Static drop at peak (%)
     - 0.024
     - 0.107

The project's checks on the same build: flat timing across the hierarchy passes in every mode (setup
+0.064 ns, hold +0.060 ns). The drops of both levels at 1.25 times peak add to 0.163%, against 2%. The
current-density half of that check stops on a Metal1 rail piece of sign-off's current file that no special
wire of the DEF holds, so current density stays unjudged.

The gatesim failure is in the config run's check of a packet that passes through the ring node: the first
byte collected is 0x00 where the HOP byte decremented to 0x01 is expected. The RTL passes the same run from
random starts, and sign-off's equiv and rtl checks prove both netlists equal to the RTL, so the difference
lies in how the netlist simulates, not in its logic as proved. Shifting the clock period by 1 ps does not
change it, so it is not a race of coincident clk and rng_clk edges. A copy of the bench that prints the
collected bytes, built with sign-off's own gate-level command, shows the netlist answering the passing
packet as its own::

    DBG out[0]=00 edge 4043 cap 4030
    DBG out[1]=c4 edge 4044 cap 4031
    ...
    DBG out[6]=44 edge 4049 cap 4036

That is a response (RSP set) to a write of band 0's KURTOSIS_LOW with 0x11223344, so the netlist took the
HOP byte 2 for 0, while the data bytes of the same packet reached the held request intact. It is the next
work and stands in ``signoff/pending``.
