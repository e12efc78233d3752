Ring pass-through in the top's netlist runs
===========================================

The top's gate-level runs of ``test=config`` failed on both netlists from every start (run r05)::

    FAIL  gatesim      22 of 24 items passed, 468 s
        fail synth/test=config: fails from seed1, seed2, seed3, ones: BENCH FAIL: forwarded byte 0 is 0x00, expected 0x01
        fail final/test=config: (the same)

Trace
-----

The failing run was repeated from the command file beside its log (the simulator's build of sign-off's
flattened final netlist, seed 1), with a bench copy that prints the ring node's pins and registers at each
``rng_clk`` edge, and the same from the RTL. Values are those before the edge. The netlist holds ``mode``
inverted, so its 01 is the RTL's 10 (OWN) and its 10 is the RTL's 01 (PENDING). The packet sent is
``02 84 03 11 22 33 44``, for a node two hops on::

    RTL      T161183000 iv=1 id=02 bi=000 m=10 st=00 ov=0 od=00
    RTL      T161223000 iv=1 id=84 bi=001 m=00 st=00 ov=1 od=01     mode PASS, HOP 1 forwarded
    netlist  T161183000 iv=1 id=02 bi=000 m=01 st=00 ov=0 od=00
    netlist  T161223000 iv=1 id=84 bi=001 m=10 st=00 ov=0 od=02     mode PENDING, byte held

The first edge where they differ is the one that takes byte 0. The netlist's next-state logic of ``mode``
tests ``in_data == 0`` through ``n_so529 = ~(in_data[3] | in_data[1] | in_data[0] | in_data[2])`` and
``n_so533`` for the high nibble. Sampled at the falling edge, with ``rng_in_data`` already settled::

    N161163000 iv=1 id=02 bits=00000010 n529=1 n533=1 n536=1     n529 should be 0
    N161203000 iv=1 id=84 bits=10000100 n529=1 n533=0 n536=0
    N161243000 iv=1 id=03 bits=00000011 n529=1 n533=1 n536=1     n529 should be 0

``n529`` never follows the low nibble, while ``n533`` follows the high one. In the simulator's generated
code, the term for ``in_data[3:0] != 0`` is assigned only in the start-up settling function, and in no
function that runs when the bench writes the pin. Until this packet every HOP byte on the ring was 0, so
the stale term gave the right answer.

Cause and fix
-------------

The bench's driver class writes ``ring_pins.in_data`` through a virtual interface, and the bench joined it
to the design's port by a continuous assignment. For logic behind such an assignment the simulator
scheduled part of the netlist's evaluation at start only. The RTL reads ``in_data`` inside the node's
``always_ff`` and has no such term, so the RTL bench could not have shown it, and no RTL run or assertion
would. Turning the simulator's dataflow optimization off (``-fno-dfg``) left the failure in place, and so
did a copy of the pins by a level block with blocking stores, which the simulator treats as the same
continuous logic.

The bench now copies the ring and test-port pins from the interfaces in a level block with non-blocking
stores (commit a04e278). The check itself is unchanged. ``scripts/selftest_ring_pass.sh`` mutates the node
to test only the high nibble of HOP, as the netlist run behaved, and shows the config run failing on it
(``BENCH FAIL: forwarded packet has 6 bytes``) while the real node passes.

.. list-table::
   :header-rows: 1

   * - Run
     - Before (r05)
     - After
   * - Netlist config run, seed 1, debug build
     - forwarded byte 0 is 0x00, expected 0x01
     - BENCH PASS
   * - Sign-off gatesim of the top
     - 22 of 24 items
     - see the release run in the README

Not checked: whether the same scheduling fault hides in other logic behind the bench's remaining
continuous assignments. The design's outputs (``rng_out_*``, ``tdo``, ``res_*``) are read by the bench, not
written, and the sample streams and ``res_ready`` come from bench modules, not from driver classes.
