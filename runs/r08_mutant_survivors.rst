Surviving mutants, second look
==============================

`signoff run signoff/vpc_slice.toml --only lock,design,bench,coverage,mutants`
was run on the working tree of commit f1393d7, whose RTL carried uncommitted
changes to vpc_lane, vpc_lms, vpc_slice and vpc_update. The bench and the
mutant draw were the same in the first and the last run.

.. code-block:: text

   PASS  bench        15 of 15 items passed, 19 s
   PASS  coverage     3 of 3 items passed, 21 s
   PASS  mutants      2 of 2 items passed, 86 s
   lines 100 % (at least 90), 503 of 503 covered
   branches 100 % (at least 90), 198 of 198 covered
   all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent)
   control 85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

The four survivors are the same as in run r03. Each one was checked against the
Interface specification for a port behaviour that it breaks. None was found, so
no case was added and the bench is unchanged. The IHP configuration passes the
same bench (15 of 15).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Effect
     - Verdict and evidence
   * - 25, vpc_update, forward_enable stuck at 0
     - Symbols of a tone whose new words wait in the forward buffers read the
       memories instead. A symbol accepted one cycle after the engine starts
       its write burst reads each word in the cycle in which that word is
       written.
     - Breaks the rule that a symbol read and a memory write of one word never
       share a cycle (Interface specification, Ordering and conflicts). It can't
       be seen at the ports in simulation, because the behavioural SRAM model
       resolves all three collisions the same way. The tone then gets a whole
       old or a whole new set, which the specification allows before the
       writes end. A Verilator build of a mutated RTL copy stops on the RTL
       assertion in vpc_lane in test=hazard, and the original passes with the
       assertion compiled in. The sign-off's mutant netlist has no assertions.
   * - 91, vpc_update, op_read never reset
     - op_read keeps its value through a core reset until the next request
       loads it.
     - Equivalent at the ports of vpc_update, proved by k-induction (below).
   * - 100, vpc_cdc, core_running stuck at 1
     - The counter snapshot is loaded while the core is in reset, and the
       status transfer starts one core cycle earlier after the release.
     - Not proved. The counter copies arrive earlier, and just after a core
       reset falls they can show 0 instead of the last snapshot. Both are
       allowed by the 20-cycle lag and the clearing of the counters
       (Interface specification, Register map and Resets). In silicon the
       fabric could sample the snapshot while it is being loaded, which RTL
       simulation can't show.
   * - 106, vpc_cdc, u_cfg_req_sync stage 1 never reset
     - After the core reset is released, the configuration request passes one
       cycle early if it was 1 at the last core edge of the reset.
     - Not proved. The fabric clears the request two fabric edges after the
       core reset falls and keeps it low until the release. A reset of at least
       16 fab_clk cycles therefore ends with the request low and stage 1 at 0,
       as in the original. Only a reset shorter than the specified minimum
       shows a difference.

Proof for mutant 91
-------------------

Both copies of vpc_update (the original and one with op_read moved into a flop
without reset) were built in a scratch folder outside the repository with renamed
modules. The clock gate cell was given a functional model (a latch open while
CLK is low, ANDed with CLK). A miter drove both copies from the same free
inputs. It was checked with SymbiYosys (multiclock on, one global step per
half core_clk cycle, yices). The assumptions were scan_en at 0, grant only
while the original asserts read_request, and the same power-up state in both
copies. rst_n was left free, so the miter was also checked against resets of
any length and phase.

Every output was asserted equal. The following were asserted as well:

- every other flop matches in both copies
- op_read differs only while read_request and every capture_valid bit are 0
- capture_last and capture_word differ only in stages whose capture_valid is 0.

The proof passed by k-induction at depth 4 in 2 s. Because it is unbounded, it
covers every trace from a common power-up state. It was seen to fail once
on a bad input: with op_lms also moved out of reset, both the BMC and the
induction fail on the apply output. An earlier plain BMC of the miter without
these assertions reached 39 steps (about 19 core cycles) in 25 minutes with no
difference, and was then stopped.

The proof is limited to vpc_update. That covers the slice because every use of
the mutated flop lies inside that module. It relies on the grant assumption,
which vpc_ingress meets because its grant includes read_request.

Open points
-----------

- The RTL assertion that would catch mutant 25 is absent from the sign-off's
  mutant netlist. The port-level bench can't see a read/write collision
  because the SRAM model resolves it deterministically.
- The bench skips counter checks within two reset lengths of any reset, so the
  counter copies around a core reset (mutant 100) are not checked.
- Mutants 100 and 106 have no formal comparison yet. It would need both clocks
  and the minimum reset length in the environment.

The miter, the mutated copies and the SymbiYosys set-up were not committed, so
this proof cannot be rerun from the repository. It stands as a one-off check,
and mutant 91 stays listed as a survivor in signoff/pending.
