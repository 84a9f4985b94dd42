Table probe
===========

The RC8 entry for count 22 one step off passed every case until the case
reciprocal_table. ``runs/table-probe.py`` asks the same of the other tables of
the arithmetic: it makes each entry of the reference model's tables one larger
and then one smaller, runs the model on every committed case until one case's
m_llr beats differ, and judges each change that no case shows at the table's
first use. Its docstring says how each table maps onto the RTL. The probe
changes the model, not the RTL; the model is bit-exact with the RTL on every
case.

table-probe-1 is ``python3 runs/table-probe.py`` at 4 jobs on the cases of
``7c2ba46``, the commit that adds reciprocal_table (5 min 48 s). The script's
output, as printed:

.. table:: One-step changes of each table, table-probe-1

   =========== ======= ========== ============ ===============
   Table       Changes Shown by a Invisible at Not shown, first
                       case       first use    use changes
   =========== ======= ========== ============ ===============
   R0          128     86         42           0
   LN          128     128        0            0
   LE          26      14         0            12
   TT          64      62         0            2
   RC          62      19         4            39
   RC8         510     510        0            0
   =========== ======= ========== ============ ===============

"Invisible at first use" means that the table's first use gives the same value
for every operand, tried in full: for R0 the reciprocal after the Newton step
for the four mantissas of the entry, for RC the refined noise for every 20-bit
error sum. No input can show such a change. "Not shown, first use changes"
means that some operand changes the first use, which the script names, and no
case shows the change at m_llr. Whether an input exists that carries it to
m_llr was not worked out:

- LE, entries 0 to 4 and 12, both steps. LE is the log term of the variance's
  exponent. It adds the same amount to every window point of an element whose
  points' variances share that exponent, and then cancels in the LLRs.
- TT, entry 0, both steps: the soft bit of an extrinsic LLR of 0. The bench's
  decoder model gives every element extrinsic LLRs of magnitude 1 to 8, 6 to
  30 or 32, never 0; the two extra beats of a long packet, which the top
  drops, are random.
- RC, 39 changes of entries 5 to 30, whose first use is the refined noise of
  the second pass. The script gives an error sum for each that changes the
  refined noise.

R0's 42 invisible changes change the seed and its offset together, which is
two lines of the RTL; a one-line fault in the seed table or the offset table
was not probed. TT's entries 11 and 12 share a line of the RTL and entries 13
to 31 are its default, so the probe changes TT entry by entry where the RTL
has fewer lines. No case was added for LE, TT or RC; the README lists them
among the limits of the checks.

The script fails on a case folder whose expected beats differ from the
model's: on a copy of ``tests/cases`` with one digit of ``latency/exp1.hex``
changed it printed ``stale or missing: .../latency/exp1.hex`` and exited 1.
