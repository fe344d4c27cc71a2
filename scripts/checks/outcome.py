# ----------------------------------------------------------------------
# outcome.py : result lines and self-test runs of the checks
# ----------------------------------------------------------------------

import os
import sys


class Outcome:
    def __init__(self, check):
        self.check = check
        self.lines = []

    def add(self, item, figure, limit, passed):
        self.lines.append((item, figure, limit, bool(passed)))

    def fail(self, item, reason):
        self.lines.append((item, reason, '', False))

    def passed(self):
        return bool(self.lines) and all(line[3] for line in self.lines)

    def print(self, stream=sys.stdout):
        if not self.lines:
            self.fail('result', 'the check produced no figure')
        width_item = max(len(line[0]) for line in self.lines)
        width_figure = max(len(line[1]) for line in self.lines)
        width_limit = max(len(line[2]) for line in self.lines)
        for item, figure, limit, passed in self.lines:
            verdict = 'PASS' if passed else 'FAIL'
            print(f'{self.check:<16} {item:<{width_item}}  {figure:<{width_figure}}  '
                  f'{limit:<{width_limit}}  {verdict}', file=stream)
        stream.flush()

    def exit_code(self):
        return 0 if self.passed() else 1


# A self-test passes only when the check fails on the bad input that it
# was given, and fails on the item that the bad input breaks
def judge_self_test(check, outcome, item_prefix):
    failed = [line for line in outcome.lines if not line[3]]
    outcome.print()
    hit = [line for line in failed if line[0].startswith(item_prefix)]
    if hit:
        print(f'{check:<16} self-test  failed on the bad input as it must  PASS')
        return 0
    print(f'{check:<16} self-test  the bad input was not caught at {item_prefix}  FAIL')
    return 1


def self_test_folder(check):
    root = os.environ.get('CHECKS_WORK', 'build/checks')
    folder = os.path.join(root, 'self_test', check)
    os.makedirs(folder, exist_ok=True)
    return folder


def run_guarded(check, body):
    try:
        return body()
    except Exception as error:
        outcome = Outcome(check)
        outcome.fail('run', f'could not run: {type(error).__name__}: {error}')
        outcome.print()
        return 1
