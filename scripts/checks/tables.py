"""Tables for the documents."""


def write_list_table(handle, header, rows):
    handle.write(".. list-table::\n   :header-rows: 1\n\n")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            handle.write(f"   {'*' if index == 0 else ' '} - {cell}\n")
    handle.write("\n")


def write_title(handle, title, source):
    handle.write(f"{title}\n{'=' * len(title)}\n\n{source}\n\n")
