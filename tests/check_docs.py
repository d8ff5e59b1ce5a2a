#!/usr/bin/env python3
import io
import os
import subprocess
import sys

# The self-tests' bad documents fail on purpose and are left out of the full list.
BAD_INPUTS = "tests/cases/"
REPORT_LEVEL = 2


def fail(reason):
    print(f"DOCS FAIL: {reason}")
    sys.exit(1)


def tracked_files():
    try:
        listed = subprocess.run(["git", "ls-files", "-z", "--", "*.rst"], check=True, capture_output=True,
                                text=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        fail(f"git could not list the .rst files: {getattr(error, 'stderr', '') or error}")
    names = [name for name in listed.split("\0") if name]
    left_out = [name for name in names if name.startswith(BAD_INPUTS)]
    if left_out:
        print(f"docs: left out, bad on purpose: {', '.join(left_out)}")
    return [name for name in names if name not in left_out]


def messages_of(path, publish_doctree):
    try:
        with open(path, encoding="utf-8") as handle:
            text = handle.read()
    except (OSError, UnicodeDecodeError) as error:
        return [f"{path}: can't be read: {error}"]

    # The file's own path resolves its includes and images, and no docutils.conf is read.
    stream = io.StringIO()
    settings = {"warning_stream": stream, "report_level": REPORT_LEVEL, "halt_level": 5,
                "_disable_config": True, "input_encoding": "utf-8"}
    try:
        publish_doctree(text, source_path=path, settings_overrides=settings)
    except Exception as error:
        return [f"{path}: the parse raised {type(error).__name__}: {error}"]
    return [line for line in stream.getvalue().splitlines() if line.strip()]


try:
    from docutils.core import publish_doctree
except ImportError as error:
    fail(f"docutils is not installed for {sys.executable} ({error})")

files = sys.argv[1:] or tracked_files()
if not files:
    fail("no .rst file to check")
failed = []
for path in files:
    messages = messages_of(path, publish_doctree)
    for message in messages:
        print(message)
    if messages:
        failed.append(path)
if failed:
    fail(f"{len(failed)} of {len(files)} files: {', '.join(failed)}")
print(f"DOCS PASS: {len(files)} files")
