#!/bin/bash
# usage: signoff_queue.sh FOLDER "SLOT_CPUS..." "CONFIG:BUILD..." SIGNOFF_ARGS...
# A slot takes the next entry as it comes free and waits for FOLDER/BUILD.built, or gives
# the entry up once FOLDER/BUILD.failed exists.
set -u
folder=$1
slots=$2
entries=$3
shift 3

queue=$folder/signoff_queue
printf '%s\n' $entries > "$queue" || exit 1
rm -f "$folder/signoff_failed" "$folder"/signoff_*.log
touch "$folder/signoff_failed" || exit 1

next_entry() {
    (
        flock 9
        head -n 1 "$queue"
        sed -i 1d "$queue"
    ) 9> "$queue.lock"
}

cores_of() {
    local count=0 range
    for range in ${1//,/ }; do
        if [[ $range == *-* ]]; then
            count=$(( count + ${range#*-} - ${range%-*} + 1 ))
        else
            count=$(( count + 1 ))
        fi
    done
    echo $count
}

slot() {
    local cpus=$1 cores entry config build
    shift
    cores=$(cores_of "$cpus")
    while entry=$(next_entry) && [ -n "$entry" ]; do
        config=${entry%%:*}
        build=${entry#*:}
        while [ ! -e "$folder/$build.built" ] && [ ! -e "$folder/$build.failed" ]; do
            sleep 15
        done
        if [ -e "$folder/$build.failed" ]; then
            echo "$config: not signed off, its build $build failed" | tee "$folder/signoff_$config.log"
            echo "$config" >> "$folder/signoff_failed"
            continue
        fi
        echo "$(date -u +%H:%M:%S) $config starts on CPUs $cpus with $cores cores"
        if ! taskset -c "$cpus" signoff run "signoff/$config.toml" -j "$cores" "$@" > "$folder/signoff_$config.log" 2>&1; then
            echo "$config" >> "$folder/signoff_failed"
        fi
        echo "$(date -u +%H:%M:%S) $config ends: $(tail -n 1 "$folder/signoff_$config.log")"
    done
}

for cpus in $slots; do
    slot "$cpus" "$@" &
done
wait
for entry in $entries; do
    config=${entry%%:*}
    if [ ! -s "$folder/signoff_$config.log" ]; then
        echo "$config: no sign-off log"
        echo "$config" >> "$folder/signoff_failed"
    fi
done
if [ -s "$folder/signoff_failed" ]; then
    echo "sign-off runs that failed: $(tr '\n' ' ' < "$folder/signoff_failed")"
    exit 1
fi
