#!/usr/bin/env python3
# ===========================================================================
# fake_timer.py  Stand-in timer that prints a stored report
# ===========================================================================

import os
import sys

# The report script comes last and is not run
with open(os.environ["FAKE_TIMER_OUTPUT"]) as handle:
    sys.stdout.write(handle.read())
sys.exit(int(os.environ.get("FAKE_TIMER_EXIT", "0")))
