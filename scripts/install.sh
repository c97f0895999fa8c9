#!/usr/bin/env bash
# ============================================================================
# install.sh
# Installs and checks what the build needs
# ============================================================================
set -eu

# Debian packages
missing=()
command -v make    > /dev/null || missing+=(make)
command -v python3 > /dev/null || missing+=(python3)
command -v sha256sum > /dev/null || missing+=(coreutils)
if [ ${#missing[@]} -gt 0 ]; then
    apt-get update
    apt-get install -y "${missing[@]}"
fi

# Python packages of the reference model
if ! python3 -c "import numpy" 2> /dev/null; then
    python3 -m pip install numpy
fi

# Tools that come with the machine and cannot be installed from a registry.
# A missing one fails the build.
status=0
for tool in signoff $(make -s --no-print-directory print-tools) yosys sby yosys-abc; do
    if command -v "$tool" > /dev/null; then
        echo "found $tool"
    else
        echo "missing $tool"
        status=1
    fi
done
test -d "${PDK_ROOT:-/opt/pdk}/ihp-sg13g2" || { echo "missing the IHP SG13G2 kit"; status=1; }
exit $status
