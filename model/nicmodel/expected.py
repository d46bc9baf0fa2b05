"""Expected-output and stimulus writers."""

from . import messages
from .model import beats_text


def _block(lines, items, port, render):
    window = None
    for item in items:
        if item.window != window:
            if window is not None:
                lines.append(f"U {port:x} end")
            if item.window is not None:
                lines.append(f"U {port:x} begin {item.window[1]}")
            window = item.window
        lines.append(render(item))
    if window is not None:
        lines.append(f"U {port:x} end")


def expected_lines(model, name):
    lines = [f"# expected output of {name}, written by nicmodel"]
    message = lambda item: "M " + beats_text(item.value)
    for port in model.ports:
        _block(lines, port.frames, port.number, lambda item: f"T {port.number:x} {item.value.hex()}")
        _block(lines, port.descriptor_completions, port.number, message)
        _block(lines, port.record_completions, port.number, message)
        _block(lines, port.received, port.number, message)
    lines += [message(item) for item in model.config_completions]
    lines += [message(item) for item in model.register_data]
    for port in model.ports:
        lines.append("M " + beats_text(messages.credit_update(port.number, port.descriptors_taken,
                                                              port.beats_taken)))
    return lines


def stimulus_lines(model, name, holds=True):
    lines = [f"# stimulus of {name}, written by nicmodel"] + model.stimulus
    if holds:
        lines += [f"H {port.number:x} {held:x} {connection:x} {sequence:x} {committer:x}"
                  for port in model.ports
                  for held, connection, sequence, committer in port.holds]
    return lines
