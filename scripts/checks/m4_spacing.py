# ----------------------------------------------------------------------
# m4_spacing.py : M4 spacing along the track direction in the block's GDS
# ----------------------------------------------------------------------
"""Holds the M4 shapes of the merged GDS to 40 nm of spacing between the
facing ends of two shapes (edges across the horizontal M4 tracks), with
every cell as streamed, the SRAM macros included. It stands in for the
sign-off deck's rule M4.S.2, which the sign-off command judges on macros
drawn from their LEF abstracts, whose obstruction it ends 24 nm short of
the pin stubs. Run by the layout tool's GDS step:

    klayout -zz -r m4_spacing.py -rd gds=FINAL.gds -rd checks=scripts/checks [-rd mode=self_test]
"""

import sys

import klayout.db as db

sys.path.insert(0, checks)  # noqa: F821 (given with -rd)
from outcome import Outcome, judge_self_test, run_guarded  # noqa: E402

CHECK = 'm4_spacing'
M4 = (40, 0)
SPACING_UM = 0.040


def end_markers(layout):
    top = layout.top_cell()
    region = db.Region(top.begin_shapes_rec(layout.layer(*M4)))
    region.merge()
    pairs = region.space_check(int(round(SPACING_UM / layout.dbu)), False, db.Metrics.Projection)
    # Ends face each other across x: both edges of the pair run along y
    markers = [pair for pair in pairs.each() if pair.first.dx() == 0 and pair.second.dx() == 0]
    return region.count(), markers


def measure(layout):
    outcome = Outcome(CHECK)
    shapes, markers = end_markers(layout)
    if shapes == 0:
        outcome.fail('shapes', 'the GDS holds no M4 shape')
        return outcome
    where = ''
    if markers:
        first = markers[0].bbox().center().to_dtype(layout.dbu)
        where = f', first at ({first.x:.3f}, {first.y:.3f}) um'
    outcome.add('end spacing', f'{len(markers)} pairs under {SPACING_UM * 1000:.0f} nm among {shapes} '
                f'merged M4 shapes{where}', 'none', not markers)
    return outcome


# Two M4 bars 24 nm apart end to end, below the die
def self_test(layout):
    top = layout.top_cell()
    layer = layout.layer(*M4)
    unit = layout.dbu
    for x0, x1 in ((-2.0, -1.0), (-0.976, 0.0)):
        top.shapes(layer).insert(db.Box(int(x0 / unit), int(-5.024 / unit), int(x1 / unit), int(-5.0 / unit)))
    return judge_self_test(CHECK, measure(layout), 'end spacing')


def main():
    def body():
        layout = db.Layout()
        layout.read(gds)  # noqa: F821 (given with -rd)
        if globals().get('mode') == 'self_test':
            return self_test(layout)
        outcome = measure(layout)
        outcome.print()
        return outcome.exit_code()

    return run_guarded(CHECK, body)


status = main()
if status:
    sys.exit(status)
