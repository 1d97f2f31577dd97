#!/usr/bin/env python3
import sys

# Usage: apply_mutant.py SOURCE TARGET ORIGINAL REPLACEMENT
source, target, original, replacement = sys.argv[1:5]
text = open(source).read()
if text.count(original) != 1:
    sys.exit(f"mutant text found {text.count(original)} times: {original}")
open(target, "w").write(text.replace(original, replacement))
