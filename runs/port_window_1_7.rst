pix_out_ready's window at 800 ps (release 1.7)
===============================================

Release 1.7's first layout (commit 50e3917's flow, run 10 of
:doc:`clock_tree_1_7_1_8`) missed two own bars of the drop-in for the chip
top of the 1.25 GHz grade: its FF mean register arrival came 2.7 ps after
release 1.2's (2 ps allowed), and its model's hold requirement of
`pix_out_ready` at FF was 124.35 / 123.90 ps (data falling / rising) against
release 1.6's 110.14 / 107.95 ps, which may not rise (design review H2).
The runs below were made at 8 threads on working trees of commit dbe12b6's
files, each from release 1.7's placed database of commit 99db043, which
that commit's synthesis and placement reproduce. Figures are the final
stage's on extracted wires; the model's requirement is ``make
grade-lp-compare-ports`` on each run's own views.

Cause
-----

`pix_out_ready` selects between two outcomes of each of the output queue's
83 registers, so it reaches each register's mux through a true and a
complement arm of one fanout tree. Setup at SS binds on the slower arm and
hold at FF on the faster one. On the first layout the fastest hold path was
the port buffer, two buffers and an AO32 (42.9 ps at FF), the slowest setup
path the port buffer, an inverter, two buffers of fanout 20 and 24 and an
AO22 (117 ps at SS), and hold repair had left every one of the port's paths
without padding: the fastest hold at FF was -4.2 ps before the final stage's
trim and 1.2 ps after. Release 1.6's layout had a hold buffer in front of its
port buffer, which repair had placed there, and 11.3 ps.

The window between setup at SS and hold at FF of an endpoint (its worst
setup at SS plus its worst hold at FF) was as narrow as 15.6 ps on run D
below and 15.0 ps on run E, and 23.1 ps at most among the eight endpoints of
each with the least hold. A delay in front of all of them shifts that
window towards hold, at about 1.6 to 2 ps of setup at SS for each ps of
hold at FF. The requirement that the model gives, by contrast, follows the
FF mean register arrival: on the five layouts whose views were written it
lay 24.7 to 27.5 ps under the mean less the fastest hold slack at FF, while
the slacks themselves count from the register nearest the mean. An earlier
mean therefore lowers the requirement at no cost to any slack.

Runs
----

Settings are named against release 1.7's first flow: the SRAM gates on the
root 55 um back from their SRAMs (setback), and a trim target of 11.5 ps.
"Port register" is the port window check of the tree stage and the routed
clock (10 ps from the mean).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - mean at FF / SS (ps)
     - port hold at FF, before / after the trim (ps)
     - setup at SS (ps)
     - model hold requirement at FF, fall / rise (ps)
   * - first layout
     - none
     - 150.4 / 221.5
     - -4.2 / 1.2
     - +3.9
     - 124.35 / 123.90
   * - A
     - one BUFx2 RVT at the pin, trim target 15 ps
     - stopped: a port register 10.1 ps from the mean at the tree stage
     -
     -
     -
   * - B
     - A with setback 60 um
     - 148.1 / 218.6
     - 9.2 / 10.7
     - +4.6
     - not written
   * - B2
     - B with a trim setup margin of 2 ps
     - 148.1 / 218.6
     - 9.2 / 10.6
     - +2.5
     - 112.68 / 111.65
   * - C
     - B with setback 58 um
     - routed: a port register 10.5 ps from the mean
     -
     -
     -
   * - D
     - B with the port's 83 registers made SLVT before repair
     - 148.9 / 219.5
     - 4.9 / 6.6
     - +4.2 on the port
     - not written
   * - E
     - D with setback 63 um
     - 148.2 / 218.5
     - 6.6 / 8.0
     - +4.1 on the port
     - not written
   * - F
     - two BUFx2 RVT at the pin, setback 60 um
     - stopped: a port register 10.0 ps from the mean at the tree stage
     -
     -
     -
   * - G
     - F with D's SLVT registers
     - 149.8 / not read
     - 16.6 / 16.6
     - -20.6
     - not written
   * - H
     - B2 with setback 68 um
     - 146.5 / 216.8
     - 8.3 / 10.3
     - -0.1
     - 111.24 / 111.54
   * - I
     - two BUFx2 SLVT at the pin, setback 68 um
     - stopped: a port register 10.1 ps from the mean at the tree stage
     -
     -
     -
   * - J
     - I with setback 75 um
     - stopped: a port register 10.2 ps from the mean at the tree stage
     -
     -
     -
   * - K
     - I with the port gate guard of 1.5 ps
     - 145.7 / 215.8; routed, a port register 10.1 ps from the mean
     - 15.3 / 15.3
     - -0.2
     - 105.72 / 104.65
   * - L
     - J with the port gate guard of 1.5 ps
     - 144.9 / 214.8
     - 13.3 / 13.2
     - -0.7 at one endpoint
     - 105.87 / 104.22

In runs I and J the port register outside the window was
`u_gamut.data_s13[7]`, a scan chain's last register, on a gate
(`u_gamut.u_gate_s13`) of the smallest size but one; the guard of run K and L
takes that gate from ICGx2 to ICGx3. In run G the routed mean also came 2.1
ps late and the grid buffer's SRAM led its registers by 66.0 ps at SS.

Two steps were tried on the final databases and left out of the flow. On
run D's, a pix_out_ready endpoint's register of a faster threshold lowered
its hold: `u_out_queue.g_entry[1].value[6]` went from 10.3 to 9.6 ps of hold
at FF from RVT to LVT, so the SLVT registers of runs D, E and G took hold
that the port needed. On run L's, the trim's new setup step took the one
endpoint under 1.5 ps, `u_out_queue.flags[1][2]`, from -0.7 to 5.8 ps of
setup with its register from RVT to LVT (and `g_entry[1].value[15]` from 1.4
to 8.9 ps), with the port's fastest hold unchanged at 13.2 ps.

Fix
---

On the final layout the two SLVT cells add 8.56 and 8.76 ps to the fastest
path at FF and 14.30 and 14.22 ps at SS (early derate), where run H's one
RVT cell added 11.23 and 22.24 ps: the SLVT pair gives more hold for each ps
of setup.

Release 1.7's level takes run L's settings and the trim's setup step: two
BUFx2 SLVT cells at `pix_out_ready`'s pin before setup repair, the port gate
guard of 1.5 ps, a setback of 75 um and a trim target of 15 ps (commit
dbe12b6). Release 1.8 runs none of these steps. Its record is
:doc:`signoff_13`.

What was not done
-----------------

The fanout tree behind the port was left to setup repair; no tree was built
by hand to bring the two arms together, which would widen each endpoint's
window. The hold repair was given no margin of its own for the port's
paths. The setback's effect on the mean was not monotonic over these runs
(63 um gave no earlier mean than 60 um with the SLVT registers), so 75 um is
one point of that response, not a fitted value.
