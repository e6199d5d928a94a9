#!/bin/sh
exec tclsh "$(dirname "$0")/run.tcl"
