#!/usr/bin/env python3
"""One-step changes of the arithmetic tables, against the committed bench cases.

Each entry of the reference model's tables (R0, LN, LE, TT, RC and RC8, which the
RTL holds as constants) is made one larger and then one smaller, and the model is
run on every case of tests/gen_cases.py until a case's m_llr beats differ. A change
that no case shows is then judged at the table's first use: it is invisible when
that use gives the same value for every operand, which the script decides by
trying all of them (R0: the reciprocal after the Newton step for the four
mantissas of the entry; RC: the refined noise for every 20-bit error sum). For
LN, LE, TT and RC8 it gives one operand that shows the change, or none.

The RTL holds LN, LE, RC and RC8 entry for entry, so a one-step change of one of
their entries is a one-line fault of the RTL. TT's entries 11 and 12 share a line
of the RTL, and entries 13 to 31 are its default. R0 stands in the RTL as two
tables, the seed and the offset of the Newton step, so a change of an R0 entry is
a change of two lines there, and a one-line fault of either is not probed.

Before any change the model's beats of every case must equal the committed
exp1.hex and exp2.hex, so that the probe judges the bench as committed. The
script prints reStructuredText tables and exits 1 when a case is stale, when a
case's model run raises, or when a change is neither shown nor decided.
"""

import argparse
import multiprocessing
import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "model"))
sys.path.insert(0, os.path.join(HERE, "..", "tests"))

import dmap_model  # noqa: E402
import gen_cases  # noqa: E402

TABLES = ("R0", "LN", "LE", "TT", "RC", "RC8")
INPUTS = {}
EXPECTED = {}


def prepare(cases_dir):
    stale = []
    for name in sorted(gen_cases.CASES):
        sym, ptrs, fb = gen_cases.CASES[name]().build()
        fb_input = [(tdata, tuser, tlast) for block, tdata, tuser, tlast in fb]
        first_pass, second_pass, stats = dmap_model.run_top(sym, ptrs, fb_input, gen_cases.WINDOW)
        files = gen_cases.render(sym, ptrs, fb, first_pass, second_pass)
        for file_name in ("exp1.hex", "exp2.hex"):
            path = os.path.join(cases_dir, name, file_name)
            try:
                with open(path) as handle:
                    committed = handle.read()
            except OSError:
                committed = None
            if committed != files[file_name]:
                stale.append(path)
        INPUTS[name] = (sym, ptrs, fb_input)
        EXPECTED[name] = (first_pass, second_pass)
    return stale


def shown_by(change):
    """First case whose beats the change alters, None, or 'NAME raises'."""
    table_name, index, step = change
    table = getattr(dmap_model, table_name)
    entry = table[index]
    table[index] = entry + step
    try:
        for name, (sym, ptrs, fb_input) in INPUTS.items():
            try:
                outputs = dmap_model.run_top(sym, ptrs, fb_input, gen_cases.WINDOW)[:2]
            except Exception as error:  # a changed table may drive the model outside its rules
                return "%s raises %s" % (name, type(error).__name__)
            if outputs != EXPECTED[name]:
                return name
        return None
    finally:
        table[index] = entry


def newton_reciprocal(seed, mantissa):
    correction = ((1 << 18) - mantissa * seed) >> 8
    return (seed * correction) >> 9


def first_use(table_name, index, step):
    """An operand whose first use shows the change, 'none' when no operand does, or None."""
    entry = getattr(dmap_model, table_name)[index]
    changed = entry + step
    if table_name == "R0":
        for mantissa in range(256, 512):
            if (mantissa >> 2) & 63 == index:
                if newton_reciprocal(changed, mantissa) != newton_reciprocal(entry, mantissa):
                    return "mantissa %d" % mantissa
        return "none"
    if table_name == "RC":
        for error_sum in range(1 << 20):
            low = (error_sum * min(entry, changed)) >> 16
            if low >= 4095:
                return "none"
            if min((error_sum * changed) >> 16, 4095) != min((error_sum * entry) >> 16, 4095):
                return "error sum %d" % error_sum
        return "none"
    if table_name in ("LN", "LE"):
        # M = min(quotient + LN + LE, 32767); quotient 0 keeps the sum far below the limit
        return "quotient 0"
    if table_name == "TT":
        return "LLR %d" % index
    if table_name == "RC8":
        squares = (1 << 24) - 1
        if (squares * changed) >> 16 != (squares * entry) >> 16:
            return "sumsq %d" % squares
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--cases", default=gen_cases.CASES_DIR, help="folder of the committed cases")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("tables", nargs="*", help="tables to change, of %s (default: all)" % ", ".join(TABLES))
    args = parser.parse_args()
    tables = args.tables or list(TABLES)
    for table_name in tables:
        if table_name not in TABLES:
            parser.error("no table %s" % table_name)

    stale = prepare(args.cases)
    if stale:
        for path in stale:
            print("stale or missing: %s" % path)
        return 1

    changes = []
    for table_name in tables:
        first = 1 if table_name in ("RC", "RC8") else 0  # count 0 never reaches the product
        for index in range(first, len(getattr(dmap_model, table_name))):
            for step in (1, -1):
                changes.append((table_name, index, step))
    multiprocessing.set_start_method("fork")
    with multiprocessing.Pool(args.jobs) as pool:
        cases = pool.map(shown_by, changes, chunksize=1)

    failed = False
    rows = []
    unseen = []
    for table_name in tables:
        tried = shown = invisible = 0
        for change, case in zip(changes, cases):
            if change[0] != table_name:
                continue
            tried += 1
            if case is not None and " raises " in case:
                print("model run failed: %s %+d at %d: %s" % (table_name, change[2], change[1], case))
                failed = True
            elif case is not None:
                shown += 1
            else:
                witness = first_use(*change)
                if witness == "none":
                    invisible += 1
                else:
                    unseen.append((change, witness))
                    if witness is None:
                        failed = True
        rows.append((table_name, tried, shown, invisible, tried - shown - invisible))

    print("=========== ======= ========== ============ ===============")
    print("Table       Changes Shown by a Invisible at Not shown, first")
    print("                    case       first use    use changes")
    print("=========== ======= ========== ============ ===============")
    for row in rows:
        print("%-11s %-7d %-10d %-12d %d" % row)
    print("=========== ======= ========== ============ ===============")
    print()
    if unseen:
        print("===== ===== ==== ======================")
        print("Table Entry Step First use shown by")
        print("===== ===== ==== ======================")
        for (table_name, index, step), witness in unseen:
            print("%-5s %-5d %-4s %s" % (table_name, index, "%+d" % step, witness or "undecided"))
        print("===== ===== ==== ======================")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
