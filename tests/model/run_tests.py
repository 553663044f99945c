#!/usr/bin/env python3
"""Model test runner"""

import importlib
import os
import sys
import time
import traceback

MODULES = ("test_lane", "test_block", "test_loops")


def main():
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    passed = failed = 0
    began = time.time()
    for name in MODULES:
        module = importlib.import_module(name)
        for test in sorted(n for n in dir(module) if n.startswith("test_")):
            start = time.time()
            print(f"{name}.{test} ...", flush=True)
            try:
                getattr(module, test)()
            except Exception:
                failed += 1
                traceback.print_exc()
                print(f"{name}.{test} FAILED ({time.time() - start:.1f} s)", flush=True)
            else:
                passed += 1
                print(f"{name}.{test} passed ({time.time() - start:.1f} s)", flush=True)
    print(f"{passed} passed, {failed} failed in {time.time() - began:.1f} s")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
