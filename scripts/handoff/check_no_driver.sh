#!/usr/bin/env bash
# Constraints as read, without a port driving cell

sdc=$1
if [ ! -s "$sdc" ]; then
  echo "check-driver: FAIL: $sdc is missing or empty"
  exit 1
fi

# Count the driving cells that the session kept
count=$(grep -c 'set_driving_cell' "$sdc")
if [ "$count" -gt 0 ]; then
  echo "check-driver: FAIL: $sdc holds $count set_driving_cell commands, for example:"
  grep -m 1 'set_driving_cell' "$sdc" | cut -c1-160
  exit 1
fi
echo "check-driver: PASS: $sdc sets no driving cell ($(grep -c 'set_input_delay' "$sdc") input delays read)"
