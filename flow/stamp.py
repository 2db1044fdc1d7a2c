#!/usr/bin/env python3
import hashlib
import pathlib
import sys


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py KEY INPUT...")
    key = pathlib.Path(sys.argv[1])
    digest = hashlib.sha256()
    lines = []
    for word in sys.argv[2:]:
        path = pathlib.Path(word)
        if "=" in word and not path.exists():
            item = hashlib.sha256(word.encode()).hexdigest()
        elif path.is_file():
            item = hashlib.sha256(path.read_bytes()).hexdigest()
        else:
            sys.exit(f"stamp.py: {word} is missing")
        lines.append(f"{item}  {word}")
        digest.update(f"{item} {word}\n".encode())
    # The key is rewritten only when the hash moves, so that make redoes a stage
    # for new content and never for a touched or identically rebuilt input.
    text = f"{digest.hexdigest()}\n" + "\n".join(lines) + "\n"
    if key.is_file() and key.read_text() == text:
        return
    key.parent.mkdir(parents=True, exist_ok=True)
    key.write_text(text)


if __name__ == "__main__":
    main()
