#!/bin/bash
# ECO detailed route, in a session of its own

# Route only where the ECO repaired something
if [ ! -f "$RESULTS_DIR/eco_repaired.odb" ]; then
  echo "The ECO repaired nothing: no route"
  exit 0
fi

openroad -no_splash -threads "$THREADS" -exit flow/eco_route.tcl
