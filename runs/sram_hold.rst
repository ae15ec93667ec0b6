Hold at FF against sign-off's extraction, runs r50 to r52
=========================================================

Layout r50 is ``make gds DSB_THREADS=8`` from a clean checkout of commit 574b5b8,
synthesized, placed and routed afresh: the flow of release 1.1 as r49 had it, with the
same 13,766 hold buffers. Sign-off failed its hold at FF in both modes::

  hold/func/FF: -0.003777 ns (at least 0), u_xbar.gen_link[1].gen_entry[1].data[175]$_DFF_P_/QN to u_rob.gen_bank[1].u_low.u_macro/wd_in[175]; 28 of 107381 endpoints miss, by 0.03937 ns in all
  hold/shift/FF: -0.003777 ns (at least 0), (the same path); 28 of 107378 endpoints miss, by 0.03937 ns in all

The router's repair had left each of these endpoints at least 6.5 ps of hold slack by
its own extraction, over the 5 ps hold margin that it keeps.

Cause
-----

We timed r50 at FF in functional mode with OpenROAD's timer, the same constraints and
libraries and clocks propagated, once with the router's SPEF of the final layout and
once with sign-off's (from its parasitics check). With sign-off's SPEF our timing reads
-3.776618 ps at ``u_rob.gen_bank[1].u_low.u_macro/wd_in[175]``, sign-off's figure,
against +6.53 ps with the router's. The 28 misses are write data and address pins of
the reorder SRAMs and header registers of ``u_link3.g_out[1]`` (-2.6 ps at
``hdr_q[48]``).

* Sign-off extracts with the kit's rules in OpenROAD. An extraction of ours in OpenROAD,
  with the same rules and the platform's layer and via resistances, gave a SPEF equal to
  sign-off's byte for byte but for its date.
* Against it, the router's extraction reads more capacitance on signal nets: sign-off's
  total net capacitance over the router's has a median of 0.908 over the 162,123 nets,
  and the resistance a median of 1.017. A data path at FF is then faster in sign-off
  than in the repair's timing.
* Some clock wires read slower in sign-off. The capture clock of
  ``u_link3.g_out[1].hdr_q[48]`` arrives 12 ps later there (263.9 against 251.9 ps),
  through the clock gate copy ``u_link3.g_out[1].u_gate.u_icg_copy28`` and its leaf
  buffer; the launch clock arrives at the same time in both.
* The SRAMs' library hold time is 50 ps at every corner, so their inputs have the
  longest hold padding. Over the 2,358 SRAM data and address inputs of r50, sign-off's
  hold slack is lower than the router's by a median of 4.2 ps and by up to 13.4 ps
  (``u_rob.gen_bank[0].u_low.u_macro/wd_in[219]``); the clock pin of
  ``u_rob.gen_bank[1].u_low`` is reached 6.0 ps later in sign-off (219.3 against 213.3 ps).
  Over all register and SRAM inputs under 15 ps in either reading, the gap reaches
  14.0 ps, at ``u_link3.g_out[1].hdr_q[55]``.

A margin of the router's timing at the SRAM inputs: r51
-------------------------------------------------------

Run r51 redid r50's route stage with a hold uncertainty of 23 ps on the 14 SRAM clock
pins (the constraints' 8 ps plus 15 ps) during the routed repair, so that the repair
aimed for 15 ps more at the SRAM inputs. The repair added 731 hold buffers, and its
setup slack at SS fell from +12.6 to +2.7 ps by the router's extraction. In the whole
sign-off of r51, stopped once its timing had been judged, every SRAM input kept at least
10.2 ps of hold at FF, but ``hold/func/FF`` still failed at five registers of
``u_link3.g_out[1]`` (-2.6 ps at ``hdr_q[48]``), and setup at SS fell from +19.6 to
+14.1 ps. A margin on the router's timing at one kind of endpoint misses the others,
and costs setup where it is not needed, so it was taken out again.

Hold found by the kit's extraction: r52
---------------------------------------

The route stage now ends with a hold ECO (``tools/hold_eco.tcl``). It writes the routed
design as DEF, and ``flow/scripts/hold_eco_find.tcl`` extracts it in OpenROAD by the
kit's rules and times hold at FF, one mode a session. Each register or SRAM input under
3 ps gets a chain of ``BUFx2`` cells before it, one for each 8 ps missed, unless its
setup slack cannot pay for them; the chains are placed and routed at once, and a second
round times again and pads what is left. Paths from and to ports are left out, since the
finder does not measure their budgets as sign-off does; sign-off passed them on r50 and
r51.

Run r52 is r50's route stage and the later ones with that flow (commit 3fee7e7), from
r50's global route on 8 threads. The first round found 79 inputs under 3 ps (55 reorder
SRAM pins, 14 header registers of ``u_link3.g_out``, 10 other registers), all in functional
mode and two of them in shift mode too, and padded each with one buffer; the second found 9, all
reorder SRAM inputs that one buffer had not lifted far enough (the worst at -0.28 ps),
and padded them again: 88 buffers in all, none left alone. The router's own timing kept
setup +12.5 ps at SS and hold +5.2 ps. Timed again by the finder, the final layout of
r52 has no register or SRAM input under 3 ps at FF in functional mode.
Sign-off's checks on r52 (runs/signoff.rst, section Checks on r52) pass all 42 slack
items: hold +3.0 ps at FF in both modes, at ``u_rob.gen_bank[0].u_low.u_macro`` from
``u_xbar.gen_link[0].gen_entry[1].data[229]``, and setup +18.2 ps at SS. A clean checkout
of commit 13af0ba rebuilt r52 from synthesis with a final DEF and netlist equal byte for
byte.
