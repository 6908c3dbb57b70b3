# Repository files against the version that a build stage read

import argparse
import datetime
import os
import subprocess
import sys


def git(*args):
    return subprocess.run(["git", *args], capture_output=True, text=True)


def main():
    parser = argparse.ArgumentParser(description="Fail when a file changed after a stage stamp of the build")
    parser.add_argument("--stamp", required=True, help="stamp file of the last stage that read the files")
    parser.add_argument("files", nargs="+")
    args = parser.parse_args()

    if not os.path.isfile(args.stamp):
        print(f"check-sources: FAIL: stamp {args.stamp} is missing")
        sys.exit(1)
    stamped = datetime.datetime.fromtimestamp(os.path.getmtime(args.stamp), datetime.timezone.utc)

    # The flow records no commit, so take the one that was HEAD at the stamp
    result = git("rev-list", "-1", f"--before={stamped.isoformat()}", "HEAD")
    commit = result.stdout.strip()
    if result.returncode or not commit:
        print(f"check-sources: FAIL: no commit before the stamp of {stamped:%Y-%m-%d %H:%M:%S} UTC")
        sys.exit(1)
    print(f"check-sources: {args.stamp} of {stamped:%Y-%m-%d %H:%M:%S} UTC, HEAD then {commit[:12]}")

    failures = []
    for path in args.files:
        if not os.path.isfile(path):
            failures.append(f"{path} is missing")
            continue
        # Git compares tracked files alone, so an untracked one would pass unseen
        if git("ls-files", "--error-unmatch", "--", path).returncode != 0:
            failures.append(f"{path} is not tracked, so the version that the build read is unknown")
            continue
        if git("cat-file", "-e", f"{commit}:{path}").returncode != 0:
            failures.append(f"{path} was added after the stamp, so the build read another version or none")
            continue
        if git("diff", "--quiet", commit, "--", path).returncode == 0:
            continue
        later = git("log", "--format=%h", f"{commit}..HEAD", "--", path).stdout.split()
        local = git("diff", "--quiet", "HEAD", "--", path).returncode != 0
        how = ", ".join(([f"commits {' '.join(later)}"] if later else []) + (["the work tree"] if local else []))
        failures.append(f"{path} changed after the stamp ({how}), so the build read another version")
    for failure in failures:
        print(f"check-sources: FAIL: {failure}")
    if failures:
        sys.exit(1)
    print(f"check-sources: PASS: {len(args.files)} files as the build read them")


if __name__ == "__main__":
    main()
