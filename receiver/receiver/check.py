"""Receiver run: frames to streams, streams to records, records to PDUs."""

from collections import defaultdict

from .casefile import ACK, CLOSE, CONT, CONTROL, START, read_case
from .frames import OPEN_KIND, RETX_KIND, check_frame, read_all_completions, read_capture
from .frames import read_config_completions, read_credit_updates, read_open_completions
from .frames import read_record_completions
from .stream import SEQUENCE_SPACE
from .stream import Result, Stream, compare_pdus, group_segments, lies_whole, open_records
from .stream import parse_pdus


def label_of(incarnation):
    return f"conn {incarnation.connection} (open at line {incarnation.line})"


def assign(groups, streams, committed, errors):
    """Place each group in an incarnation of its connection, never going back to an older one.

    Reopened connections often start again at the same snd_nxt, so a group is tried against
    each incarnation from the current one on. A group that begins a new record goes to the
    first incarnation whose record completions name that record at the group's TCP sequence,
    because an incarnation whose run failed can take the same bytes cleanly. Otherwise the
    first that takes it cleanly wins, and a group that only fits by leaving a hole goes to
    the first incarnation that allows that.
    """
    position = defaultdict(int)
    for group in groups:
        candidates = streams[group.key]
        start = position[group.key]
        tiers = [(stream.fit(stream.offset(group.sequence), group.data), index)
                 for index, stream in enumerate(candidates[start:], start)]
        claimed = [index for tier, index in tiers if tier == 0 and (
            candidates[index].new_record(candidates[index].offset(group.sequence)),
            group.sequence) in committed[id(candidates[index].incarnation)]]
        chosen = next(iter(claimed), None)
        if chosen is None:
            chosen = next((index for tier, index in tiers if tier == 0), None)
        if chosen is None:
            chosen = next((index for tier, index in tiers if tier == 1), None)
        first = group.segments[0]
        where = f"port {group.port} frames {first.index} to {group.segments[-1].index}"
        if chosen is None:
            stream = candidates[start]
            offset = stream.offset(group.sequence)
            if offset is None:
                reason = f"sequence {group.sequence} lies before it began"
            elif stream.conflicts(offset, group.data):
                reason = f"bytes differ from the first copy at offset " \
                         f"{stream.conflicts(offset, group.data)[0]}"
            else:
                reason = "its first record fails to open" + stream.why_not(offset, group.data)
            errors.append(f"{where}: fits no incarnation of the connection and is dropped "
                          f"(in {label_of(stream.incarnation)}, {reason})")
            continue
        position[group.key] = chosen
        stream = candidates[chosen]
        config = stream.incarnation.config
        for segment in group.segments:
            if segment.destination_mac != config.destination_mac:
                errors.append(f"port {segment.port} frame {segment.index}: destination MAC "
                              f"{segment.destination_mac.hex()}")
            if segment.tci is not None and segment.tci != config.tci:
                errors.append(f"port {segment.port} frame {segment.index}: TCI "
                              f"0x{segment.tci:04x}, connection has 0x{config.tci:04x}")
            if segment.tos != config.tos:
                errors.append(f"port {segment.port} frame {segment.index}: TOS "
                              f"0x{segment.tos:02x}, connection has 0x{config.tos:02x}")
            if len(segment.payload) > config.mss:
                errors.append(f"port {segment.port} frame {segment.index}: payload of "
                              f"{len(segment.payload)} bytes over the MSS of {config.mss}")
        stream.insert(stream.offset(group.sequence), group.data)
        for segment in group.segments:
            segment.stream = stream


RECORD_OVERHEAD = 22


def record_of(retransmit, case, completions):
    """Incarnation of the generation a RETX names, and the incarnation and record completion
    of the record it reposts, newest first.

    Without gen= the RETX names the generation of the record itself. A RETX may repost a
    record of an earlier incarnation under the current generation, as the RETX rounds of the
    racing cases do, and then its frames equal the earlier record's.
    """
    connection = case.connections[retransmit.connection]
    earlier = [incarnation for incarnation in reversed(connection.incarnations)
               if incarnation.line < retransmit.line]
    for incarnation in earlier:
        # without gen= the record is the one of the generation the connection had then
        items = [item for item in reversed(completions[id(incarnation)])
                 if item.sequence == retransmit.sequence]
        wanted = retransmit.generation if retransmit.generation is not None \
            else retransmit.connection_generation
        named = [item for item in items if item.generation == wanted]
        record = next(iter(named or items), None)
        if record is None:
            continue
        if retransmit.generation is None or named:
            return incarnation, incarnation, record
        target = next((item for item in earlier
                       if retransmit.generation in item.generations), None)
        return target, incarnation, record
    if retransmit.generation is None:
        return retransmit.current, retransmit.current, None
    target = next((item for item in earlier if retransmit.generation in item.generations),
                  None)
    return target, target, None


def find_span(place, start, stream, begin, stop, original):
    """Index of the unclaimed run of segments from start on that spans exactly offsets begin
    to stop, and the span. A span of copies is taken first. A span that carries bytes for
    the first time is taken only when the original may be lost, else it is returned as
    rejected."""
    first = None
    for index in range(start, len(place)):
        if place[index].claimed is not None or stream.offset(place[index].sequence) != begin:
            continue
        position, last = begin, index
        while last < len(place) and position < stop and place[last].claimed is None \
                and stream.offset(place[last].sequence) == position:
            position += len(place[last].payload)
            last += 1
        if position != stop:
            continue
        span = place[index:last]
        if all(segment.copied == len(segment.payload) for segment in span):
            return index, span, None
        first = first or (index, span)
    if first is None:
        return None, None, None
    if original:
        return None, None, first[1]
    return first[0], first[1], None


def check_retransmits(case, groups, streams, completions, errors, out):
    """Every RETX reported sent must have its range on the wire, and no copy may arrive
    that such a RETX does not ask for."""
    counts = {"sent": 0, "first": 0, "refused": 0, "missing": 0, "predicted": 0,
              "followed": 0}
    stream_of = {id(stream.incarnation): stream
                 for tuple_streams in streams.values() for stream in tuple_streams}

    # bytes each segment repeats within its incarnation
    segments = sorted((segment for group in groups for segment in group.segments
                       if segment.stream is not None and segment.payload),
                      key=lambda segment: segment.order)
    seen = {}
    places = defaultdict(list)
    for segment in segments:
        stream = segment.stream
        have = seen.setdefault(id(stream), bytearray(len(stream.data)))
        offset = stream.offset(segment.sequence)
        end = offset + len(segment.payload)
        segment.copied = sum(have[offset:end])
        have[offset:end] = b"\x01" * len(segment.payload)
        places[(segment.port, id(stream))].append(segment)

    # spans of the RETXs, in the order they were posted
    next_start = defaultdict(int)
    for retransmit in case.retransmits:
        where = f"RETX of line {retransmit.line} (conn {retransmit.connection}, record " \
                f"{retransmit.sequence})"
        reported = retransmit.reported
        if reported is None:
            counts["missing"] += 1
            errors.append(f"{where}: the capture has no completion for it")
            continue
        predicted = retransmit.predicted
        if retransmit.unsure is not None:
            counts["followed"] += 1
            out.write(f"note: {where}: status 0x{reported.status:02x}, and "
                      f"{retransmit.unsure}, so the receiver follows the completion\n")
        elif predicted != reported.status:
            errors.append(f"{where}: status 0x{reported.status:02x}, the case gives "
                          f"0x{predicted:02x}")
            continue
        else:
            counts["predicted"] += 1
        if reported.status != 0:
            counts["refused"] += 1
            continue
        target, incarnation, record = record_of(retransmit, case, completions)
        generation = retransmit.generation if retransmit.generation is not None \
            else record.generation if record is not None \
            else incarnation.current_generation if incarnation is not None else None
        if target is None:
            errors.append(f"{where}: its completion reports it sent, but no OPEN before it "
                          f"started key generation {generation}")
            continue
        # the completion carries the connection's generation, which is the named one unless
        # the RETX repeats a record of the previous generation
        expected = retransmit.connection_generation
        if expected is None:
            expected = generation
        if reported.generation != expected:
            errors.append(f"{where}: its completion reports key generation "
                          f"{reported.generation}, but the connection has generation "
                          f"{expected}")
            continue
        if record is None and (retransmit.tcp is None or retransmit.end is None):
            errors.append(f"{where}: its completion reports it sent, but no record "
                          f"completion before it names the record")
            continue
        tcp = retransmit.tcp if retransmit.tcp is not None else record.first_tcp
        end = retransmit.end if retransmit.end is not None else record.length + RECORD_OVERHEAD
        stream = stream_of[id(incarnation)]
        begin = stream.offset((tcp + retransmit.first) % SEQUENCE_SPACE)
        if begin is None or end <= retransmit.first:
            errors.append(f"{where}: its completion reports it sent, but bytes "
                          f"{retransmit.first} to {end} at TCP sequence {tcp} lie outside "
                          f"{label_of(incarnation)}")
            continue
        if target is not incarnation:
            out.write(f"note: {where}: reposts the record of {label_of(incarnation)} under "
                      f"generation {generation}, so its range is looked for in that stream\n")

        # The original must have left ahead of the copy unless a drop, a reset or an
        # abandoned record can have taken it off the wire.
        doubt = None
        if record is None:
            doubt = "no record completion names the record"
        elif record.abandoned:
            doubt = "the record is reported abandoned"
        elif retransmit.disturbed is not None and retransmit.disturbed > incarnation.line:
            doubt = f"a drop or reset at line {retransmit.disturbed} reaches port " \
                    f"{retransmit.port}"
        key = (retransmit.port, id(stream))
        index, span, rejected = find_span(places[key], next_start[key], stream, begin,
                                          begin + end - retransmit.first, doubt is None)
        if span is None:
            errors.append(f"{where}: its completion reports it sent, but wire bytes "
                          f"{retransmit.first} to {end} of the record (TCP "
                          f"{(tcp + retransmit.first) % SEQUENCE_SPACE}) never arrived "
                          f"again on port {retransmit.port} under key generation {generation}"
                          + (", only as their first copy" if rejected else ""))
            continue
        next_start[key] = index + 1
        for segment in span:
            segment.claimed = retransmit
        if record is not None:
            incarnation.retransmitted.add((record.generation, record.sequence))
        counts["sent"] += 1
        if any(segment.copied < len(segment.payload) for segment in span):
            counts["first"] += 1
            out.write(f"note: {where}: its range arrived as the first copy of some bytes "
                      f"(allowed, {doubt})\n")

    # copies that no sent RETX asked for
    for segment in segments:
        if segment.copied and segment.claimed is None:
            errors.append(f"port {segment.port} frame {segment.index}: {segment.copied} of its "
                          f"{len(segment.payload)} bytes arrived before in "
                          f"{label_of(segment.stream.incarnation)}, and no RETX reported sent "
                          f"asks for them")
    return counts


def check_completions(case, results, completions, descriptor_completions, errors, out):
    """Statuses, snd_nxt and key generations of the descriptor completions, and the TLS
    sequence number, TCP sequence and length of every record completion, against the case
    and the wire."""
    counts = {"predicted": 0, "unsure": 0, "snd": 0, "records": 0, "host": 0, "numbers": 0,
              "due": 0}
    disturbed = case_disturbances(case)
    unheld = case_unheld_records(case)

    # record completions against the records on the wire
    boundaries = {}
    for incarnation in case.incarnations():
        result = results.get(id(incarnation))
        if result is None:
            continue
        counts["host"] += result.host_records
        label = label_of(incarnation)
        ends = set(result.boundaries)
        named = set()
        for item in completions[id(incarnation)]:
            offset = (item.first_tcp - incarnation.snd_nxt) % SEQUENCE_SPACE
            if item.abandoned:
                ends.add(offset + item.length + RECORD_OVERHEAD)
            where = f"{label}: record completion {item.sequence} at TCP {item.first_tcp}"
            if offset in result.records_at:
                counts["records"] += 1
                named.add(offset)
                sequence, length, generation, inner_type = result.records_at[offset]
                if (sequence, length) != (item.sequence, item.length):
                    errors.append(f"{where} of {item.length} content bytes: the wire has "
                                  f"record {sequence} of {length} content bytes there")
                elif (generation, inner_type) != (item.generation, item.inner_type):
                    errors.append(f"{where}: key generation {item.generation} and inner "
                                  f"content type {item.inner_type}, the wire has generation "
                                  f"{generation} and type {inner_type} there")
            elif offset < result.opened:
                errors.append(f"{where}: no record of the wire begins there")
            elif not item.abandoned and not unheld(incarnation):
                # a record reported without the abandoned flag is on the wire whole, also
                # across a drop, a host or core reset and after a burst mismatch
                if lies_whole(result.stream, offset, item.length, item.generation,
                              item.sequence):
                    counts["records"] += 1
                    ends.add(offset + item.length + RECORD_OVERHEAD)
                else:
                    errors.append(f"{where} of {item.length} content bytes: reported without "
                                  f"the abandoned flag, but the record never arrived whole")
        if not disturbed(incarnation):
            for offset, (sequence, *_) in sorted(result.records_at.items()):
                if offset not in named:
                    errors.append(f"{label}: record {sequence} at TCP "
                                  f"{(incarnation.snd_nxt + offset) % SEQUENCE_SPACE} has "
                                  f"no record completion")
        boundaries[id(incarnation)] = ends

    # The key update due flag, where every RECORD_LIMIT that can be in force agrees on it:
    # the last value written before the OPEN and every later one.
    for incarnation in case.incarnations():
        before = [value for line, value in case.record_limits if line < incarnation.line]
        limits = sorted(set(before[-1:] + [value for line, value in case.record_limits
                                           if line > incarnation.line]))
        for item in completions[id(incarnation)]:
            flags = {item.sequence >= limit for limit in limits}
            if len(flags) != 1:
                continue
            counts["due"] += 1
            if item.due not in flags:
                errors.append(f"record completion {item.sequence} of conn {item.connection} "
                              f"(generation {item.generation}): key update due flag "
                              f"{int(item.due)}, RECORD_LIMIT "
                              f"{', '.join(str(limit) for limit in limits)} "
                              f"gives {int(not item.due)}")

    # OPEN completions that passed carry the snd_nxt of the OPEN
    for incarnation in case.incarnations():
        found = descriptor_completions.get(OPEN_KIND, {}).get(
            (incarnation.open_port, incarnation.connection), [])
        if incarnation.open_ordinal < len(found) and found[incarnation.open_ordinal].status == 0:
            counts["snd"] += 1
            reported = found[incarnation.open_ordinal].snd_nxt
            if reported != incarnation.snd_nxt:
                errors.append(f"OPEN of line {incarnation.line}: completion reports snd_nxt "
                              f"{reported}, the OPEN gives {incarnation.snd_nxt}")

    # A record completion names the data descriptor after which the record committed, and
    # that descriptor's completion counts it, so each data completion's snd_nxt is the end
    # of the last record named by it or by an earlier data descriptor.
    exact = {}
    for incarnation in case.incarnations():
        records = list(completions[id(incarnation)])
        end = 0
        for posted in case.posted:
            if posted.incarnation is not incarnation \
                    or posted.kind not in (START, CONT, CONTROL) \
                    or posted.reported is None or posted.reported.status:
                continue
            while records and records[0].number == posted.reported.number:
                record = records.pop(0)
                end = (record.first_tcp - incarnation.snd_nxt) % SEQUENCE_SPACE \
                    + record.length + RECORD_OVERHEAD
            exact[id(posted)] = end

    # descriptor sequence numbers of the ports that no drop or reset has reached
    for slot in case.slots:
        found = descriptor_completions.get(slot.kind, {}).get((slot.port, slot.connection), [])
        if not slot.valid or slot.ordinal >= len(found):
            continue
        counts["numbers"] += 1
        if found[slot.ordinal].number != slot.number:
            errors.append(f"line {slot.line} (conn {slot.connection}, port {slot.port}): "
                          f"descriptor sequence number {found[slot.ordinal].number}, it is "
                          f"descriptor {slot.number} of the port modulo 256")

    # statuses, then snd_nxt and generation of those that passed
    last = {}
    for posted in case.posted:
        where = f"line {posted.line} (conn {posted.connection}, port {posted.port})"
        reported = posted.reported
        if posted.unsure is not None:
            counts["unsure"] += 1
            if reported is not None and reported.status != posted.predicted:
                out.write(f"note: {where}: status 0x{reported.status:02x}, the receiver "
                          f"predicts 0x{posted.predicted:02x}, but {posted.unsure}, so it "
                          f"follows the completion\n")
            continue
        if reported is None:
            errors.append(f"{where}: the capture has no completion for it")
            continue
        if reported.status != posted.predicted:
            errors.append(f"{where}: status 0x{reported.status:02x}, the case gives "
                          f"0x{posted.predicted:02x}")
            continue
        counts["predicted"] += 1
        incarnation = posted.incarnation
        if reported.status or incarnation is None \
                or posted.kind not in (START, CONT, ACK, CLOSE, CONTROL) \
                or disturbed(incarnation) or id(incarnation) not in boundaries:
            continue
        counts["snd"] += 1
        ends = boundaries[id(incarnation)]
        offset = (reported.snd_nxt - incarnation.snd_nxt) % SEQUENCE_SPACE
        problem = None
        if reported.generation != posted.generation:
            problem = f"key generation {reported.generation}, the connection has " \
                      f"{posted.generation}"
        elif posted.kind == CLOSE and offset != max(ends):
            problem = f"snd_nxt {reported.snd_nxt}, the connection's records end at " \
                      f"{(incarnation.snd_nxt + max(ends)) % SEQUENCE_SPACE}"
        elif id(posted) in exact and offset != exact[id(posted)]:
            problem = f"snd_nxt {reported.snd_nxt}, the records that its record completions " \
                      f"name end at " \
                      f"{(incarnation.snd_nxt + exact[id(posted)]) % SEQUENCE_SPACE}"
        elif offset not in ends:
            problem = f"snd_nxt {reported.snd_nxt} is not the end of a record of the " \
                      f"connection on the wire"
        elif offset < last.get(id(incarnation), 0):
            problem = f"snd_nxt {reported.snd_nxt} lies before that of an earlier completion"
        if problem:
            errors.append(f"{where}: {problem}")
        last[id(incarnation)] = offset
    return counts


def case_disturbances(case):
    """A test for incarnations that a drop, reset or injected error may have cut short."""
    def disturbed(incarnation):
        lines = case.disturbances.get(incarnation.config.port, []) \
            + case.ecc_lines.get(incarnation.connection, [])
        return any(line > incarnation.line for line in lines)
    return disturbed


def case_unheld_records(case):
    """A test for incarnations whose record completions can't be held to the wire."""
    def unheld(incarnation):
        # Only a lock loss takes reported records off the wire, because it resets every
        # domain without a drop (reset table). A host or core reset drops the ports, and
        # the MAC still sends the segments committed before the cut (Resets and port drop,
        # step 3), where every record reported without the abandoned flag lies (Records).
        if any(line > incarnation.line for line in case.pll_losses):
            return True

        # Completions are placed by key generation, so the receiver can't tell apart two
        # incarnations that share one. This is a limit of the receiver, not of the image.
        return any(other is not incarnation
                   and set(other.generations) & set(incarnation.generations)
                   for other in case.connections[incarnation.connection].incarnations)
    return unheld


def describe(port, vlan):
    return f"port {port} " + ("untagged" if vlan is None else f"VID {vlan}")


def match_raw(port, index, body, case, start, errors):
    """Find a raw frame among the port's RAW lines from start on; return where to go on.

    RAW lines that a drop or a failed connection kept off the wire may be skipped, but the
    frames that do arrive keep the queue order.
    """
    posted = case.raw_frames[port]
    for position in range(start, len(posted)):
        expected = posted[position]
        if body[:6] + body[12:] == expected[:6] + expected[12:]:
            if body[6:12] not in case.port_macs[port]:
                errors.append(f"port {port} frame {index}: source MAC {body[6:12].hex()} "
                              f"never written to the port")
            return position + 1
    errors.append(f"port {port} frame {index}: broadcast frame of {len(body)} bytes matches "
                  f"no RAW line of the port after the last raw frame that arrived")
    return start


def run(case_path, capture_path, out):
    frames, faults = read_capture(capture_path)
    descriptor_completions = read_all_completions(capture_path)
    record_completions = read_record_completions(capture_path)
    config_completions = read_config_completions(capture_path)
    case = read_case(case_path, [status for status, _, _ in config_completions],
                     read_open_completions(capture_path),
                     descriptor_completions.get(RETX_KIND, {}), descriptor_completions,
                     record_completions, config_completions, read_credit_updates(capture_path))
    errors = list(case.problems) + faults
    for note in case.notes:
        out.write(f"note: {note}\n")

    # record completions, by the incarnation whose key generation they name
    by_generation = {(incarnation.connection, generation): incarnation
                     for incarnation in case.incarnations()
                     for generation in incarnation.generations}
    completions = defaultdict(list)
    for completion in record_completions:
        incarnation = by_generation.get((completion.connection, completion.generation))
        if incarnation is None:
            errors.append(f"record completion {completion.sequence} of conn "
                          f"{completion.connection} names key generation "
                          f"{completion.generation}, which no OPEN or key switch of the case "
                          f"started")
            continue
        completions[id(incarnation)].append(completion)

    # frame checks
    checked = defaultdict(list)
    counts = {"frames": 0, "raw": 0, "foreign": 0}
    streams = defaultdict(list)
    for incarnation in case.incarnations():
        streams[incarnation.config.stream_key].append(Stream(incarnation))
    opened = defaultdict(set)
    for port, vlan, four_tuple in streams:
        opened[four_tuple].add((port, vlan))
    raw_next = defaultdict(int)
    per_port_index = defaultdict(int)
    for order, (port, frame) in enumerate(frames):
        index = per_port_index[port]
        per_port_index[port] += 1
        counts["frames"] += 1
        item = check_frame(port, index, order, frame, errors)
        checked[port].append(item if hasattr(item, "key") else None)
        if isinstance(item, bytes):
            counts["raw"] += 1
            raw_next[port] = match_raw(port, index, item, case, raw_next[port], errors)
            continue
        if item is None:
            continue
        if item.source_mac not in case.port_macs[port]:
            errors.append(f"port {port} frame {index}: source MAC {item.source_mac.hex()} "
                          f"never written to the port")
        if item.key in streams:
            continue
        checked[port][-1] = None
        if item.four_tuple in opened:
            places = ", ".join(describe(*place) for place in sorted(opened[item.four_tuple],
                                                                     key=str))
            errors.append(f"port {port} frame {index}: {describe(port, item.vlan)} matches no "
                          f"connection with its 4-tuple, which is open on {places}")
        elif item.four_tuple in case.configured:
            errors.append(f"port {port} frame {index}: segment for a configured "
                          f"connection that never opened")
        else:
            counts["foreign"] += 1

    # reassembly
    groups = []
    for port in sorted(checked):
        groups.extend(group_segments(checked[port]))
    groups.sort(key=lambda group: group.segments[0].order)
    committed = defaultdict(set)
    for key, items in completions.items():
        committed[key] = {(item.sequence, item.first_tcp) for item in items}
    assign(groups, streams, committed, errors)
    retransmit_counts = check_retransmits(case, groups, streams, completions, errors, out)

    # records and PDUs per incarnation
    summary = defaultdict(lambda: {"opens": 0, "records": 0, "pdus": 0, "bytes": 0,
                                   "stream": 0, "ports": set(), "controls": 0})
    results = {}
    nonces = {}
    for tuple_streams in streams.values():
        for stream in tuple_streams:
            incarnation = stream.incarnation
            label = label_of(incarnation)
            result = Result(stream=stream)
            content = open_records(stream, result, label, nonces)
            parse_pdus(content, incarnation, result, label)
            results[id(incarnation)] = result

            # An abandoned record may be cut anywhere, so the stream may stop at its start,
            # but no earlier, and the record itself must not arrive with a valid tag unless
            # the case sent it again with RETX.
            abandoned = [item for item in completions[id(incarnation)] if item.abandoned]
            lost_from = min(((item.first_tcp - incarnation.snd_nxt) % SEQUENCE_SPACE
                             for item in abandoned), default=None)
            lost = lost_from is not None and result.opened >= lost_from
            for item in abandoned:
                if (item.generation, item.sequence) in result.sequences \
                        and (item.generation, item.sequence) not in incarnation.retransmitted:
                    result.errors.append(f"{label}: record {item.sequence} arrived with a "
                                         f"valid tag, but its completion reports it abandoned")
            compare_pdus(incarnation, result, label, lost)
            errors.extend(result.errors)
            for remark in result.remarks:
                out.write(f"note: {remark}\n")
            # A stream may also stop where no completion reports a record abandoned, because
            # a lock loss loses records in flight and a drain time-out throws away the port's
            # unsent completions, abandoned ones included.
            pll_loss = next((line for line in case.pll_losses if line > incarnation.line), None)
            port = incarnation.config.port
            timed_out = next((line for line in case.completion_losses[port]
                              if line > incarnation.line), None)
            if lost:
                for note in result.notes:
                    out.write(f"note: {note} (allowed, record completions from offset "
                              f"{lost_from} on report it abandoned)\n")
            elif pll_loss is not None:
                for note in result.notes:
                    out.write(f"note: {note} (allowed, the lock loss of line {pll_loss} "
                              f"loses records in flight without completions)\n")
            elif timed_out is not None:
                for note in result.notes:
                    out.write(f"note: {note} (allowed, completions of port {port} can be "
                              f"lost after line {timed_out})\n")
            else:
                for note in result.notes:
                    if result.stops_inside is not None and note == result.partial_note:
                        out.write(f"note: {note} (allowed, the PDU of line "
                                  f"{result.stops_inside.line} has deliver=0 and ends with "
                                  f"the last byte of its descriptors that passed)\n")
                    else:
                        errors.append(note)
            line = summary[incarnation.connection]
            line["opens"] += 1
            line["records"] += result.records
            line["controls"] += result.controls
            line["pdus"] += len(result.pdus)
            line["bytes"] += sum(len(pdu.data) for pdu in result.pdus)
            line["stream"] += result.stream_bytes
            line["ports"].add(incarnation.config.port)

    completion_counts = check_completions(case, results, completions, descriptor_completions,
                                          errors, out)

    for connection in sorted(summary):
        line = summary[connection]
        ports = ",".join(str(port) for port in sorted(line["ports"]))
        out.write(f"conn {connection} port {ports}: {line['opens']} open(s), "
                  f"{line['records']} records, "
                  + (f"{line['controls']} control records, " if line["controls"] else "")
                  + f"{line['pdus']} PDUs, {line['bytes']} data bytes, "
                  f"{line['stream']} stream bytes\n")
    incarnations = case.incarnations()
    expected = [sum(pdu.deliver for pdu in incarnation.pdus) for incarnation in incarnations]
    marked = sum(not pdu.deliver for incarnation in incarnations for pdu in incarnation.pdus)
    out.write(f"{sum(expected)} PDUs expected in {sum(map(bool, expected))} of "
              f"{len(incarnations)} incarnations, {marked} marked deliver=0\n")
    opens = case.open_counts
    out.write(f"OPENs: {opens['passed as predicted']} passed and {opens['failed as predicted']} "
              f"failed as predicted, {opens['followed']} followed from the completion, "
              f"{opens['without completion']} without a completion\n")
    out.write("RETXs: {sent} sent and found on the wire ({first} of them as the first copy), "
              "{refused} completed with an error, {missing} without a completion\n"
              .format(**retransmit_counts))
    out.write("RETX status: {predicted} as predicted, {followed} followed from the completion\n"
              .format(**retransmit_counts))
    out.write("descriptors: {predicted} completed as predicted, {unsure} not predicted, "
              "{numbers} sequence numbers checked; snd_nxt: {snd} checked; record "
              "completions: {records} checked against the wire, {due} due flags checked; "
              "host records: {host} found\n"
              .format(**completion_counts))
    controls = [control for incarnation in incarnations for control in incarnation.controls]
    if controls or case.slot_counts:
        slots = case.slot_counts
        out.write(f"control records: {sum(control.found for control in controls)} of "
                  f"{len(controls)} found ({sum(control.optional for control in controls)} "
                  f"not predicted); slot writes: {slots['as predicted']} as predicted, "
                  f"{slots['followed']} followed from the completion, "
                  f"{slots['without completion']} without a completion; exchange cuts: "
                  f"{case.exchange_checks} checked\n")
    out.write(f"frames {counts['frames']}, raw {counts['raw']}, "
              f"for no connection {counts['foreign']}\n")
    return errors
