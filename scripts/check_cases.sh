#!/usr/bin/env bash
# Check that the committed case files match the model
set -eu
python3 model/make_cases.py --check
