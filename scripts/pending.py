import fcntl
import os

PENDING = os.environ.get("PENDING_FILE", "signoff/pending")
PREFIX = "own_"
# the level under check (empty for the base); another level's rows carry its name, so that a pass on one level
# does not clear a miss of another
LEVEL = os.environ.get("CHECK_LEVEL", "")


def _rewrite(key, text):
    if LEVEL:
        key = "%s_%s" % (key, LEVEL)
    os.makedirs("build/checks", exist_ok=True)
    with open("build/checks/pending.lock", "w") as lock:
        fcntl.flock(lock, fcntl.LOCK_EX)
        lines = open(PENDING).read().splitlines() if os.path.exists(PENDING) else []
        own = {line.split()[0]: line for line in lines if line.startswith(PREFIX) and line.split()}
        first = next((i for i, line in enumerate(lines) if line.startswith(PREFIX)), len(lines))
        others = [line for line in lines if not line.startswith(PREFIX)]
        if text is None:
            own.pop(key, None)
        else:
            own[key] = "%s  %s" % (key, " ".join(text.split()))
        before = sum(1 for line in lines[:first] if not line.startswith(PREFIX))
        lines = others[:before] + [own[name] for name in sorted(own)] + others[before:]
        if lines or os.path.exists(PENDING):
            with open(PENDING + ".new", "w") as out:
                out.write("".join(line + "\n" for line in lines))
            os.replace(PENDING + ".new", PENDING)


def update(key, text):
    """Write or renew the row of a check that misses."""
    _rewrite(key, text)


def clear(key):
    """Drop the row of a check that passes."""
    _rewrite(key, None)
