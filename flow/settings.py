import os


def text(name):
    if name not in os.environ:
        raise SystemExit(f"setting {name} is missing from the environment")
    return os.environ[name]


def number(name):
    return float(text(name))


def numbers(name):
    return [float(value) for value in text(name).split()]
