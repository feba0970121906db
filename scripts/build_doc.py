#!/usr/bin/env python3
"""Build every document in doc/ to HTML, stopping at the first warning."""
import glob
import os
import subprocess
import sys

os.makedirs("build/doc", exist_ok=True)
failed = []
for source in sorted(glob.glob("doc/*.rst")):
    target = os.path.join("build/doc", os.path.basename(source)[:-4] + ".html")
    result = subprocess.run([sys.executable, "-m", "docutils", "--halt=warning", source, target])
    if result.returncode != 0:
        failed.append(source)
if failed:
    sys.exit(f"documents with errors or warnings: {' '.join(failed)}")
print(f"{len(glob.glob('doc/*.rst'))} documents built")
