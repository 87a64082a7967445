#!/bin/bash
set -euo pipefail
cd "$(dirname "$0")"
out=${1:-../build/formal/elastic_buffer_gray}
export TMPDIR=/tmp

# PROOF (abc pdr), then COVERS (smtbmc z3)
sby -f -d "$out/prove" elastic_buffer_gray.sby prove
sby -f -d "$out/cover" elastic_buffer_gray.sby cover
