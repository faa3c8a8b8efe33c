#!/bin/bash
# ECO detailed route, in a new session for each attempt

# Route only where the ECO repaired something
if [ ! -f "$RESULTS_DIR/eco_repaired.odb" ]; then
  echo "The ECO repaired nothing: no route"
  exit 0
fi

# Each failed attempt must list one more net to unwire, or the route has failed
for attempt in 1 2 3; do
  echo "ECO route attempt $attempt"
  if openroad -no_splash -threads "$THREADS" -exit flow/eco_route.tcl; then
    exit 0
  fi
  listed=0
  if [ -f "$RESULTS_DIR/eco_unwired.nets" ]; then
    listed=$(wc -l < "$RESULTS_DIR/eco_unwired.nets")
  fi
  if [ "$listed" -lt "$attempt" ]; then
    echo "ECO route attempt $attempt failed without a pin to unwire"
    exit 1
  fi
done
echo "ECO route failed in $attempt attempts"
exit 1
