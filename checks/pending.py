# ============================================================================
# pending.py : own rows of the sign-off pending list
# ============================================================================

from pathlib import Path


def read(path):
    """{key: reason} of the rows whose key holds no colon. Keys with a colon
    are sign-off's own."""
    rows = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" not in key:
            rows[key] = reason.strip()
    return rows


class Pending:
    """The rows of one check's keys, and which of them a failure used."""

    def __init__(self, path, prefix):
        rows = read(path) if path else {}
        self.rows = {key: reason for key, reason in rows.items() if key.startswith(prefix)}
        self.used = set()

    def excuse(self, key):
        if key not in self.rows:
            return None
        self.used.add(key)
        return self.rows[key]

    def unused(self, judged):
        """Rows among the judged keys under which nothing failed; each must
        be removed from the list."""
        return sorted(key for key in self.rows if key in judged and key not in self.used)

    def unknown(self, judged):
        return sorted(key for key in self.rows if key not in judged)
