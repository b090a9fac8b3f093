================================================
Run scan-01: scan shift simulation of the layout
================================================

Run scan-01 is ``scripts/scan_shift_sim.sh`` on the droute-01 layout
(``6_final.odb`` and the netlist ``6_final.v``) at commit ee2df9a. It traced
eight chains of 947 to 1,943 flops, 8,575 in all, and shifted 256 bits and
more through each in Icarus. It took 4 min 40 s. Chain 0 failed::

  FAIL  chain 0 length 947 errors 626 of 1252
  PASS  chain 1 length 947 errors 0 of 1252
  ...
  PASS  chain 7 length 1943 errors 0 of 256
  scan_shift_sim: 1 of 8 chains broken

A dump of every flop of chain 0 at the end of the shift held the expected
bit in all 947, so the chain shifted and only the port was wrong. In the
netlist the port ``scan_out[0]`` had two drivers: the output buffer through
``assign scan_out[0] = \scan_out[0]3030``, and the tie-low cell of the net
that synthesis had named ``scan_out[0]``, which also drives ``wd_in[19:31]``
of both queue macros. The database itself is correct (that net has no port),
but the Verilog writer joins a net to the port of the same name. The same
cause failed ``structure/drivers`` and the macro inputs of ``equiv`` and
``rtl`` in run signoff-01.

The ECO's routing session now renames such a net before any netlist is
written (``scan_out_0_net``). The check's own bad input, ``SCAN_BREAK=3``,
holds the scan input of chain 3's middle flop at 0 and must fail;
``make own-checks-bad`` runs it.
