"""Generated block of a sign-off configuration, between a begin and an end
marker line."""

import sys


def replace(config, begin, end, block, check, stale_message):
    """Puts block (which holds both marker lines) in place of the old one.
    With check, fails with stale_message where the file differs instead.
    Returns True if the file is up to date or was written."""
    text = open(config).read()
    if text.count(begin + "\n") != 1 or text.count(end + "\n") != 1:
        sys.exit(f"{config}: needs exactly one begin and one end marker line")
    head, rest = text.split(begin + "\n")
    _, tail = rest.split(end + "\n")
    new_text = head + block + tail
    if new_text == text:
        return True
    if check:
        sys.exit(f"{config}: {stale_message}")
    open(config, "w").write(new_text)
    return True
