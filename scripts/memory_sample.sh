#!/usr/bin/env bash
# =============================================================================
# memory_sample.sh : peak memory of the machine while a long run is going
# =============================================================================
# Usage: scripts/memory_sample.sh LOG PID [SECONDS]
# Samples memory in use (total less available) and swap in use every SECONDS
# (default 5) until process PID ends, one line a sample, with the five largest
# processes by resident size (MB, program and the file name of its last
# argument). The last line gives the peaks. It fails if PID
# is not running when it starts or if /proc/meminfo cannot be read.
set -euo pipefail
log=${1:?log file}; pid=${2:?process id}; step=${3:-5}
kill -0 "$pid" 2>/dev/null || { echo "memory_sample: process $pid is not running" >&2; exit 1; }
peak_mem=0; peak_swap=0; peak_sum=0; samples=0
: > "$log"
while kill -0 "$pid" 2>/dev/null; do
    read -r total avail swap_total swap_free < <(awk '
        /^MemTotal:/ {t=$2} /^MemAvailable:/ {a=$2} /^SwapTotal:/ {st=$2} /^SwapFree:/ {sf=$2}
        END { if (t == "" || a == "" || st == "" || sf == "") exit 1; print t, a, st, sf }' /proc/meminfo) \
        || { echo "memory_sample: /proc/meminfo not understood" >&2; exit 1; }
    mem=$(( (total - avail) / 1024 )); swap=$(( (swap_total - swap_free) / 1024 ))
    top=$(ps -eo rss=,comm=,args= --sort=-rss | head -5 | awk '{ n = split($NF, part, "/"); printf "%d:%s:%s ", $1 / 1024, $2, substr(part[n], 1, 40) }')
    echo "$(date +%H:%M:%S) mem_mb $mem swap_mb $swap top $top" >> "$log"
    (( mem > peak_mem )) && peak_mem=$mem
    (( swap > peak_swap )) && peak_swap=$swap
    (( mem + swap > peak_sum )) && peak_sum=$(( mem + swap ))
    samples=$(( samples + 1 ))
    sleep "$step"
done
(( samples > 0 )) || { echo "memory_sample: no sample taken" >&2; exit 1; }
echo "peak: memory $peak_mem MB, swap $peak_swap MB, memory and swap $peak_sum MB, total $(( total / 1024 )) MB, $samples samples every $step s" | tee -a "$log"
