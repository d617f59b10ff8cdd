# ============================================================================
# tally.py : item lines and the closing count of the checks
# ============================================================================


class Tally:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def item(self, passed, text):
        print(f"{'ok' if passed else 'FAIL':5} {text}")
        if passed:
            self.passed += 1
        else:
            self.failed += 1

    def close(self):
        """Closing line, and the exit status: 1 on any failure or when nothing was measured."""
        print(f"{self.passed} passed, {self.failed} failed")
        return 1 if self.failed or not self.passed else 0
